// One trigger channel: symbol recovery, PCS, frame match, history, records,
// its register bank and its always-on control. The coefficient and pattern
// tables serve both the pipeline and AHB access, and the muxes in
// front of them are selected by RUN and ARM, which change only between runs.

module trg_channel #(
  parameter int TAPS = trg_pkg::FFE_TAPS
) (
  // Clocks from the root
  input  logic         clk_on,
  input  logic         clk_front,
  input  logic         clk_match,
  input  logic         clk_regs,
  input  logic         clk_acq,
  output logic         front_enable,
  output logic         match_enable,
  output logic         regs_enable,

  // Synchronized resets, ahead of their trees
  input  logic         smp_reset,
  input  logic         acq_reset_in_smp,
  input  logic         acq_reset,
  input  logic         scan_mode,

  // Time base
  input  logic [52:0]  cycle_count,

  // Samples and triggers
  input  logic [63:0]  adc_data,
  output logic         trig_valid,
  output logic [63:0]  trig_stamp,

  // Records
  output logic [127:0] rec_data,
  output logic         rec_valid,
  input  logic         rec_ready,

  // Handshake with the AHB slave
  input  logic         clear_request,
  input  logic         req_toggle,
  input  logic [11:0]  req_address,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack_toggle,
  output logic         clear_ack,
  output logic [31:0]  ans_rdata,
  output logic         ans_error
);

  // Reset trees
  logic reset_smp;
  logic reset_acq_smp;
  logic reset_acq;

  trg_reset_tree #(
    .DEPTH (trg_pkg::RESET_TREE_DEPTH)
  ) u_smp_tree (
    .clk       (clk_on),
    .reset_in  (smp_reset),
    .reset_out (reset_smp)
  );

  trg_reset_tree #(
    .DEPTH (trg_pkg::RESET_TREE_DEPTH)
  ) u_acq_smp_tree (
    .clk       (clk_on),
    .reset_in  (acq_reset_in_smp),
    .reset_out (reset_acq_smp)
  );

  trg_reset_tree #(
    .DEPTH (trg_pkg::RESET_TREE_DEPTH)
  ) u_acq_tree (
    .clk       (clk_acq),
    .reset_in  (acq_reset),
    .reset_out (reset_acq)
  );

  // Register fields
  logic              run;
  logic              arm;
  logic              rate;
  logic              main_tap;
  logic              adapt;
  logic              pre_adapt;
  logic [23:0]       nco_step;
  logic [3:0]        loop_kp;
  logic [3:0]        loop_ki;
  logic [11:0]       slicer_level;
  logic [7:0]        lock_run;
  logic [7:0]        lock_errors;
  logic [1:0]        pre_frames;
  logic [1:0]        post_frames;
  logic [15:0]       cond_enable;

  // Control
  logic              access_regs;
  logic              access_front;
  logic              access_match;
  logic              front_reset;
  logic              match_reset;
  logic              history_reset;
  logic              match_clear;
  logic              arm_active;
  logic              clearing;
  logic              record_busy;
  logic              record_open;

  trg_channel_control u_control (
    .clk           (clk_on),
    .reset         (reset_smp),
    .acq_reset     (reset_acq_smp),
    .run           (run),
    .arm           (arm),
    .record_busy   (record_busy),
    .access_regs   (access_regs),
    .access_front  (access_front),
    .access_match  (access_match),
    .front_enable  (front_enable),
    .match_enable  (match_enable),
    .regs_enable   (regs_enable),
    .front_reset   (front_reset),
    .match_reset   (match_reset),
    .history_reset (history_reset),
    .match_clear   (match_clear),
    .arm_active    (arm_active),
    .clearing      (clearing)
  );

  // Registers and AHB accesses
  logic              symbol_event;
  logic              frame_event;
  logic              fcs_error_event;
  logic              trigger_event;
  logic [63:0]       trigger_stamp;
  logic [15:0]       trigger_mask;
  logic              trigger_missed_event;
  logic              tap_write;
  logic [3:0]        tap_index;
  logic [15:0]       tap_value;
  logic [TAPS*16-1:0] taps;
  logic              coef_access_enable;
  logic              coef_access_write;
  logic [7:0]        coef_access_address;
  logic [63:0]       coef_wdata;
  logic [63:0]       coef_rdata;
  logic              pattern_access_enable;
  logic              pattern_access_write;
  logic [5:0]        pattern_access_address;
  logic [255:0]      pattern_wdata;
  logic [255:0]      pattern_rdata;
  logic              locked;
  logic              block_lock;
  logic [2:0]        hypothesis;

  trg_channel_regs #(
    .TAPS (TAPS)
  ) u_regs (
    .clk_on               (clk_on),
    .clk_regs             (clk_regs),
    .clk_front            (clk_front),
    .clk_match            (clk_match),
    .reset                (reset_smp),
    // Held off in test mode, so that the hclk clear flop shifting through its
    // chain never toggles the clear synchronizer's asynchronous set.
    .clear_request        (clear_request & ~scan_mode),
    .req_toggle           (req_toggle),
    .req_address          (req_address),
    .req_write            (req_write),
    .req_wdata            (req_wdata),
    .ack_toggle           (ack_toggle),
    .clear_ack            (clear_ack),
    .ans_rdata            (ans_rdata),
    .ans_error            (ans_error),
    .access_regs          (access_regs),
    .access_front         (access_front),
    .access_match         (access_match),
    .run                  (run),
    .arm                  (arm),
    .rate                 (rate),
    .main_tap             (main_tap),
    .adapt                (adapt),
    .pre_adapt            (pre_adapt),
    .nco_step             (nco_step),
    .loop_kp              (loop_kp),
    .loop_ki              (loop_ki),
    .slicer_level         (slicer_level),
    .lock_run             (lock_run),
    .lock_errors          (lock_errors),
    .pre_frames           (pre_frames),
    .post_frames          (post_frames),
    .cond_enable          (cond_enable),
    .locked               (locked),
    .block_lock           (block_lock),
    .record_open          (record_open),
    .clearing             (clearing),
    .hypothesis           (hypothesis),
    .symbol_event         (symbol_event),
    .frame_event          (frame_event),
    .fcs_error_event      (fcs_error_event),
    .trigger_event        (trigger_event),
    .trigger_stamp        (trigger_stamp),
    .trigger_mask         (trigger_mask),
    .trigger_missed_event (trigger_missed_event),
    .tap_write            (tap_write),
    .tap_index            (tap_index),
    .tap_value            (tap_value),
    .taps                 (taps),
    .coef_enable          (coef_access_enable),
    .coef_write           (coef_access_write),
    .coef_address         (coef_access_address),
    .coef_wdata           (coef_wdata),
    .coef_rdata           (coef_rdata),
    .pattern_enable       (pattern_access_enable),
    .pattern_write        (pattern_access_write),
    .pattern_address      (pattern_access_address),
    .pattern_wdata        (pattern_wdata),
    .pattern_rdata        (pattern_rdata)
  );

  // Capture
  logic [87:0] samples;
  logic [52:0] sample_count;

  trg_capture u_capture (
    .clk         (clk_front),
    .adc_data    (adc_data),
    .cycle_count (cycle_count),
    .samples     (samples),
    .count       (sample_count)
  );

  // Stage 1
  logic        sym_valid;
  logic [2:0]  sample_select;
  logic [7:0]  phase;
  logic [63:0] nco_stamp;
  logic [23:0] step;

  trg_nco u_nco (
    .clk           (clk_front),
    .reset         (front_reset),
    .step_in       (step),
    .count         (sample_count),
    .sym_valid     (sym_valid),
    .sample_select (sample_select),
    .phase         (phase),
    .stamp         (nco_stamp)
  );

  // Coefficient table
  // While RUN is set the NCO phase register drives the address pins with no
  // logic between, since stage 1 is the only single-cycle loop.
  logic       coef_enable;
  logic       coef_write;
  logic [7:0] coef_address;

  assign coef_enable = run ? 1'b1 : coef_access_enable;
  assign coef_write = run ? 1'b0 : coef_access_write;
  assign coef_address = run ? phase : coef_access_address;

  // The table is read every cycle while the channel runs, so it has no access gate.
  trg_sram_256x64 #(
    .ACCESS_GATE (1'b0)
  ) u_coef_table (
    .clk          (clk_front),
    .test_mode    (scan_mode),
    .enable       (coef_enable),
    .write_enable (coef_write),
    .address      (coef_address),
    .write_data   (coef_wdata),
    .read_data    (coef_rdata)
  );

  // Stages 2 to 4
  // The NCO's stamp is ready with y, so it goes straight to the FFE.
  logic        y_valid;
  logic [9:0]  y;
  logic [14:0] y_digits;

  trg_interp u_interp (
    .clk           (clk_front),
    .reset         (front_reset),
    .sym_valid     (sym_valid),
    .sample_select (sample_select),
    .samples       (samples),
    .coef_rd_data  (coef_rdata),
    .y_valid       (y_valid),
    .y             (y),
    .y_digits      (y_digits)
  );

  // Stages 5 and 6
  logic        z_valid;
  logic [11:0] z;
  logic [63:0] z_stamp;
  logic        dec_valid;
  logic [1:0]  dec;
  logic [13:0] slicer_error;
  logic [11:0] slicer_z;
  logic [63:0] dec_stamp;

  trg_ffe #(
    .TAPS (TAPS)
  ) u_ffe (
    .clk          (clk_front),
    .reset        (front_reset),
    .tap_reset    (reset_smp),
    .main_tap     (main_tap),
    .adapt        (adapt),
    .pre_adapt    (pre_adapt),
    .y_valid      (y_valid),
    .y            (y),
    .y_digits     (y_digits),
    .stamp_in     (nco_stamp),
    .tap_write    (tap_write),
    .tap_index    (tap_index),
    .tap_value    (tap_value),
    .err_valid    (dec_valid),
    .err_negative (slicer_error[13]),
    .z_valid      (z_valid),
    .z            (z),
    .stamp        (z_stamp),
    .taps         (taps)
  );

  // Stage 7
  trg_slicer u_slicer (
    .clk       (clk_front),
    .reset     (front_reset),
    .level     (slicer_level),
    .z_valid   (z_valid),
    .z         (z),
    .stamp_in  (z_stamp),
    .dec_valid (dec_valid),
    .dec       (dec),
    .err       (slicer_error),
    .z_out     (slicer_z),
    .stamp     (dec_stamp)
  );

  assign symbol_event = dec_valid;

  // Stages 8 to 10
  logic        pe_valid;
  logic [13:0] pe;

  trg_mm_detector u_mm_detector (
    .clk       (clk_front),
    .reset     (front_reset),
    .dec_valid (dec_valid),
    .dec       (dec),
    .z         (slicer_z),
    .pe_valid  (pe_valid),
    .pe        (pe)
  );

  trg_loop_filter u_loop_filter (
    .clk          (clk_front),
    .reset        (front_reset),
    .kp           (loop_kp),
    .ki           (loop_ki),
    .step_nominal (nco_step),
    .pe_valid     (pe_valid),
    .pe           (pe),
    .step         (step)
  );

  // Descrambler
  logic        group_valid;
  logic [2:0]  group;
  logic        group_control;
  logic [3:0]  control_pair;
  logic [63:0] group_stamp;
  logic        idle_group;
  logic        idle_error;

  trg_descrambler u_descrambler (
    .clk           (clk_front),
    .reset         (front_reset),
    .lock_run      (lock_run),
    .lock_errors   (lock_errors),
    .dec_valid     (dec_valid),
    .dec           (dec),
    .stamp         (dec_stamp),
    .idle_group    (idle_group),
    .idle_error    (idle_error),
    .group_valid   (group_valid),
    .group         (group),
    .group_control (group_control),
    .control_pair  (control_pair),
    .group_stamp   (group_stamp),
    .locked        (locked),
    .hypothesis    (hypothesis)
  );

  // PCS, one per standard
  logic        slow_byte_valid;
  logic [7:0]  slow_byte_data;
  logic        slow_frame_start;
  logic        slow_frame_end;
  logic        slow_frame_abort;
  logic [63:0] slow_frame_stamp;
  logic        slow_idle_group;
  logic        slow_idle_error;
  logic        fast_byte_valid;
  logic [7:0]  fast_byte_data;
  logic        fast_frame_start;
  logic        fast_frame_end;
  logic        fast_frame_abort;
  logic [63:0] fast_frame_stamp;
  logic        fast_idle_group;
  logic        fast_idle_error;

  trg_pcs_4b3b u_pcs_4b3b (
    .clk           (clk_front),
    .reset         (front_reset),
    .locked        (locked),
    .group_valid   (group_valid),
    .group         (group),
    .group_control (group_control),
    .control_pair  (control_pair),
    .group_stamp   (group_stamp),
    .byte_valid    (slow_byte_valid),
    .byte_data     (slow_byte_data),
    .frame_start   (slow_frame_start),
    .frame_end     (slow_frame_end),
    .frame_abort   (slow_frame_abort),
    .frame_stamp   (slow_frame_stamp),
    .idle_group    (slow_idle_group),
    .idle_error    (slow_idle_error)
  );

  trg_pcs_80b81b u_pcs_80b81b (
    .clk           (clk_front),
    .reset         (front_reset),
    .locked        (locked),
    .group_valid   (group_valid),
    .group         (group),
    .group_control (group_control),
    .group_stamp   (group_stamp),
    .byte_valid    (fast_byte_valid),
    .byte_data     (fast_byte_data),
    .frame_start   (fast_frame_start),
    .frame_end     (fast_frame_end),
    .frame_abort   (fast_frame_abort),
    .frame_stamp   (fast_frame_stamp),
    .idle_group    (fast_idle_group),
    .idle_error    (fast_idle_error),
    .block_lock    (block_lock)
  );

  // Byte stream of the selected standard
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic        frame_start;
  logic        frame_end;
  logic        frame_abort;
  logic [63:0] frame_stamp;

  assign byte_valid = rate ? fast_byte_valid : slow_byte_valid;
  assign byte_data = rate ? fast_byte_data : slow_byte_data;
  assign frame_start = rate ? fast_frame_start : slow_frame_start;
  assign frame_end = rate ? fast_frame_end : slow_frame_end;
  assign frame_abort = rate ? fast_frame_abort : slow_frame_abort;
  assign frame_stamp = rate ? fast_frame_stamp : slow_frame_stamp;
  assign idle_group = rate ? fast_idle_group : slow_idle_group;
  assign idle_error = rate ? fast_idle_error : slow_idle_error;
  assign frame_event = frame_end | frame_abort;

  // Frame match
  logic        match_pattern_enable;
  logic [5:0]  match_pattern_address;
  logic        match_valid;
  logic [15:0] match_mask;

  trg_frame_match u_frame_match (
    .clk             (clk_match),
    .reset           (match_reset),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .frame_abort     (frame_abort),
    .pattern_enable  (match_pattern_enable),
    .pattern_address (match_pattern_address),
    .pattern_data    (pattern_rdata),
    .match_valid     (match_valid),
    .match_mask      (match_mask)
  );

  // Pattern table
  logic       pattern_enable;
  logic       pattern_write;
  logic [5:0] pattern_address;

  assign pattern_enable = arm ? match_pattern_enable : pattern_access_enable;
  assign pattern_write = arm ? 1'b0 : pattern_access_write;
  assign pattern_address = arm ? match_pattern_address : pattern_access_address;

  trg_sram_64x256 u_pattern_table (
    .clk          (clk_match),
    .test_mode    (scan_mode),
    .enable       (pattern_enable),
    .write_enable (pattern_write),
    .address      (pattern_address),
    .write_data   (pattern_wdata),
    .read_data    (pattern_rdata)
  );

  // FCS
  logic fcs_valid;
  logic fcs_ok;

  trg_fcs u_fcs (
    .clk         (clk_match),
    .reset       (match_reset),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .frame_start (frame_start),
    .frame_end   (frame_end),
    .frame_abort (frame_abort),
    .fcs_valid   (fcs_valid),
    .fcs_ok      (fcs_ok)
  );

  assign fcs_error_event = fcs_valid & ~fcs_ok;

  // History
  logic        frame_closed;
  logic [7:0]  closed_number;
  logic [2:0]  closed_status;
  logic [15:0] closed_mask;
  logic [63:0] closed_stamp;
  logic [7:0]  frames_started;
  logic [7:0]  frames_done;
  logic [11:0] word_count;
  logic [2:0]  index_select;
  logic        index_valid;
  logic [11:0] index_start;
  logic [10:0] index_length;
  logic [2:0]  index_status;
  logic [63:0] index_stamp;
  logic        read_request;
  logic [9:0]  read_address;
  logic        read_grant;
  logic        read_valid;
  logic [63:0] read_data;

  trg_history u_history (
    .clk            (clk_match),
    .reset          (history_reset),
    .test_mode      (scan_mode),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .frame_abort    (frame_abort),
    .frame_stamp    (frame_stamp),
    .match_valid    (match_valid),
    .match_mask     (match_mask),
    .fcs_ok         (fcs_ok),
    .frame_closed   (frame_closed),
    .closed_number  (closed_number),
    .closed_status  (closed_status),
    .closed_mask    (closed_mask),
    .closed_stamp   (closed_stamp),
    .frames_started (frames_started),
    .frames_done    (frames_done),
    .word_count     (word_count),
    .index_select   (index_select),
    .index_valid    (index_valid),
    .index_start    (index_start),
    .index_length   (index_length),
    .index_status   (index_status),
    .index_stamp    (index_stamp),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .read_valid     (read_valid),
    .read_data      (read_data)
  );

  // Record builder
  logic         fifo_write;
  logic [127:0] fifo_data;
  logic         fifo_full;
  logic         fifo_flushing;
  logic         trigger_valid;

  trg_record_builder u_record_builder (
    .clk              (clk_match),
    .reset            (reset_smp),
    .clear            (match_clear),
    .armed            (arm_active),
    .condition_enable (cond_enable),
    .pre_frames       (pre_frames),
    .post_frames      (post_frames),
    .frame_closed     (frame_closed),
    .closed_number    (closed_number),
    .closed_status    (closed_status),
    .closed_mask      (closed_mask),
    .closed_stamp     (closed_stamp),
    .frames_started   (frames_started),
    .frames_done      (frames_done),
    .word_count       (word_count),
    .index_select     (index_select),
    .index_valid      (index_valid),
    .index_start      (index_start),
    .index_length     (index_length),
    .index_status     (index_status),
    .index_stamp      (index_stamp),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_grant       (read_grant),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_data),
    .fifo_full        (fifo_full),
    .fifo_flushing    (fifo_flushing),
    .trigger_valid    (trigger_valid),
    .trigger_stamp    (trigger_stamp),
    .trigger_mask     (trigger_mask),
    .trigger_missed   (trigger_missed_event),
    .record_open      (record_open),
    .record_busy      (record_busy)
  );

  // A trigger while a record is open is still issued and counted, and also
  // counted as missed, because it starts no record.
  assign trigger_event = trigger_valid;

  // Record FIFO
  trg_record_fifo u_record_fifo (
    .clk         (clk_match),
    .reset       (reset_smp),
    .peer_reset  (reset_acq_smp),
    .test_mode   (scan_mode),
    .write_valid (fifo_write),
    .write_data  (fifo_data),
    .write_full  (fifo_full),
    .flushing    (fifo_flushing),
    .read_clk    (clk_acq),
    .read_reset  (reset_acq),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready)
  );

  // Trigger port register
  // It sits on the always-on clock so that a trigger can never be left high
  // behind a closed match gate.
  always_ff @(posedge clk_on) begin
    if (reset_smp) begin
      trig_valid <= 1'b0;
      trig_stamp <= '0;
    end else begin
      trig_valid <= trigger_event & arm_active;
      if (trigger_event && arm_active) begin
        trig_stamp <= trigger_stamp;
      end
    end
  end

endmodule
