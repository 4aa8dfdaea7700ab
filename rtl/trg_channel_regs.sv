// Channel register bank and the clk_smp side of AHB accesses. A request from
// the handshake runs a fixed five-edge sequence on the always-on clock: load
// the command, decode it and open the gates it needs, read a table at the
// first gated edge, register its data at the second, then answer and toggle
// the acknowledge. Every kind of write lands two edges after the acknowledge
// toggles and follows from that toggle alone. The bank itself is on the regs
// gate, the tap, symbol count and coefficient paths on front, and the match
// counters and pattern table on match.

module trg_channel_regs #(
  parameter int TAPS = trg_pkg::FFE_TAPS
) (
  input  logic              clk_on,
  input  logic              clk_regs,
  input  logic              clk_front,
  input  logic              clk_match,
  input  logic              reset,

  // Handshake
  input  logic              clear_request,
  input  logic              req_toggle,
  input  logic [11:0]       req_address,
  input  logic              req_write,
  input  logic [31:0]       req_wdata,
  output logic              ack_toggle,
  output logic              clear_ack,
  output logic [31:0]       ans_rdata,
  output logic              ans_error,

  // Gate requests
  output logic              access_regs,
  output logic              access_front,
  output logic              access_match,

  // Control fields
  output logic              run,
  output logic              arm,
  output logic              rate,
  output logic              main_tap,
  output logic              adapt,
  output logic              pre_adapt,
  output logic [23:0]       nco_step,
  output logic [3:0]        loop_kp,
  output logic [3:0]        loop_ki,
  output logic [11:0]       slicer_level,
  output logic [7:0]        lock_run,
  output logic [7:0]        lock_errors,
  output logic [1:0]        pre_frames,
  output logic [1:0]        post_frames,
  output logic [15:0]       cond_enable,

  // Status
  input  logic              locked,
  input  logic              block_lock,
  input  logic              record_open,
  input  logic              clearing,
  input  logic [2:0]        hypothesis,

  // Events on clk_front
  input  logic              symbol_event,
  input  logic              frame_event,

  // Events on clk_match
  input  logic              fcs_error_event,
  input  logic              trigger_event,
  input  logic [63:0]       trigger_stamp,
  input  logic [15:0]       trigger_mask,
  input  logic              trigger_missed_event,

  // FFE taps
  output logic              tap_write,
  output logic [3:0]        tap_index,
  output logic [15:0]       tap_value,
  input  logic [TAPS*16-1:0] taps,

  // Coefficient table access (clk_front)
  output logic              coef_enable,
  output logic              coef_write,
  output logic [7:0]        coef_address,
  output logic [63:0]       coef_wdata,
  input  logic [63:0]       coef_rdata,

  // Pattern table access (clk_match)
  output logic              pattern_enable,
  output logic              pattern_write,
  output logic [5:0]        pattern_address,
  output logic [255:0]      pattern_wdata,
  input  logic [255:0]      pattern_rdata
);

  import trg_pkg::*;

  // Handshake target
  logic        link_clear;
  logic        pending;
  logic        finish;
  logic        acknowledged;

  trg_handshake_target u_target (
    .clk           (clk_on),
    .reset         (reset),
    .clear_request (clear_request),
    .req_toggle    (req_toggle),
    .finish        (finish),
    .pending       (pending),
    .clear         (link_clear),
    .acknowledged  (acknowledged),
    .ack_toggle    (ack_toggle),
    .clear_ack     (clear_ack)
  );

  // Access sequence
  logic [2:0]  step;
  logic [11:0] command_address;
  logic        command_write;
  logic [31:0] command_wdata;

  always_ff @(posedge clk_on) begin
    if (link_clear) begin
      step <= 3'd0;
    end else if (step == 3'd0) begin
      if (pending) begin
        step <= 3'd1;
      end
    end else if (step == 3'd4) begin
      step <= 3'd0;
    end else begin
      step <= step + 3'd1;
    end
  end

  assign finish = (step == 3'd4);

  // The hclk side holds these fields from its request toggle until our answer.
  always_ff @(posedge clk_on) begin
    if (step == 3'd0 && pending) begin
      command_address <= req_address;
      command_write <= req_write;
      command_wdata <= req_wdata;
    end
  end

  // Decode
  logic        in_registers;
  logic        in_coefficients;
  logic        in_patterns;
  logic [9:0]  register_word;
  logic        is_tap;
  logic        is_known_register;
  logic        is_match_counter;
  logic        is_front_register;
  logic        decode_error;

  assign in_registers = (command_address[11:10] == 2'b00);
  assign in_coefficients = (command_address[11:9] == REGION_COEFFICIENTS);
  assign in_patterns = (command_address[11:9] == REGION_PATTERNS);
  assign register_word = command_address[9:0];
  assign is_tap = (register_word >= 10'(REG_TAP_BASE[11:2]))
                  && (register_word < 10'(REG_TAP_BASE[11:2]) + 10'(TAPS));
  assign is_known_register = (register_word <= 10'(REG_LAST_MATCH[11:2])) || is_tap;
  assign is_match_counter = (register_word >= 10'(REG_FCS_ERROR_COUNT[11:2]))
                            && (register_word <= 10'(REG_TRIGGER_MISSED[11:2]));
  assign is_front_register = is_tap
                             || (register_word == REG_SYMBOL_COUNT[11:2])
                             || (register_word == REG_FRAME_COUNT[11:2]);

  always_comb begin
    decode_error = 1'b1;
    if (in_registers) begin
      decode_error = !is_known_register || (is_tap && command_write && run);
    end else if (in_coefficients) begin
      decode_error = run;
    end else if (in_patterns) begin
      decode_error = arm;
    end
  end

  logic access_error;
  logic hit_registers;
  logic hit_coefficients;
  logic hit_patterns;
  logic write_strobe;
  logic table_strobe;

  // Gates and strobes
  // The gates stay open until the write that follows the acknowledge has
  // landed, and nothing here looks at the clear after the acknowledge, so a
  // clear that arrives in between cannot stop an answered write.
  always_ff @(posedge clk_on) begin
    if (step == 3'd1 && !link_clear) begin
      access_regs <= 1'b1;
      access_front <= !decode_error && (in_coefficients || (in_registers && is_front_register));
      access_match <= !decode_error && (in_patterns || (in_registers && is_match_counter));
    end else if (step == 3'd0 && !acknowledged) begin
      access_regs <= 1'b0;
      access_front <= 1'b0;
      access_match <= 1'b0;
    end
  end

  always_ff @(posedge clk_on) begin
    write_strobe <= acknowledged && command_write && !access_error;
    table_strobe <= (step == 3'd1 && !decode_error && !command_write && (in_coefficients || in_patterns))
                    || (acknowledged && command_write && !access_error && (hit_coefficients || hit_patterns));
  end

  always_ff @(posedge clk_on) begin
    if (step == 3'd1) begin
      access_error <= decode_error;
      hit_registers <= in_registers;
      hit_coefficients <= in_coefficients;
      hit_patterns <= in_patterns;
    end
  end

  // Register writes
  logic register_write;

  assign register_write = write_strobe && hit_registers;

  always_ff @(posedge clk_regs) begin
    if (reset) begin
      run <= 1'b0;
      arm <= 1'b0;
      rate <= 1'b0;
      main_tap <= MAIN_TAP_DEFAULT;
      adapt <= 1'b0;
      pre_adapt <= 1'b0;
      nco_step <= NCO_STEP_DEFAULT;
      loop_kp <= LOOP_KP_DEFAULT;
      loop_ki <= LOOP_KI_DEFAULT;
      slicer_level <= SLICER_LEVEL_DEFAULT;
      lock_run <= LOCK_RUN_DEFAULT;
      lock_errors <= LOCK_ERRORS_DEFAULT;
      pre_frames <= PRE_FRAMES_DEFAULT;
      post_frames <= POST_FRAMES_DEFAULT;
      cond_enable <= '0;
    end else if (register_write) begin
      case (register_word)
        REG_CTRL[11:2]: begin
          run <= command_wdata[0];
          arm <= command_wdata[1];
          rate <= command_wdata[2];
          main_tap <= command_wdata[3];
          adapt <= command_wdata[4];
          pre_adapt <= command_wdata[5];
        end
        REG_NCO_STEP[11:2]: begin
          nco_step <= command_wdata[23:0];
        end
        REG_LOOP_GAIN[11:2]: begin
          loop_kp <= command_wdata[3:0];
          loop_ki <= command_wdata[11:8];
        end
        REG_SLICER_LEVEL[11:2]: begin
          slicer_level <= command_wdata[11:0];
        end
        REG_LOCK_CFG[11:2]: begin
          lock_run <= command_wdata[7:0];
          lock_errors <= command_wdata[15:8];
        end
        REG_RECORD_CFG[11:2]: begin
          pre_frames <= command_wdata[1:0];
          post_frames <= command_wdata[5:4];
        end
        REG_COND_ENABLE[11:2]: begin
          cond_enable <= command_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Tap writes, only reached while RUN is low
  assign tap_write = register_write && is_tap;
  assign tap_index = 4'(register_word - 10'(REG_TAP_BASE[11:2]));
  assign tap_value = command_wdata[15:0];

  // Counters on clk_front
  logic [31:0] symbol_count;
  logic [31:0] frame_count;

  always_ff @(posedge clk_front) begin
    if (reset || (register_write && register_word == REG_SYMBOL_COUNT[11:2])) begin
      symbol_count <= '0;
    end else if (symbol_event) begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  always_ff @(posedge clk_front) begin
    if (reset || (register_write && register_word == REG_FRAME_COUNT[11:2])) begin
      frame_count <= '0;
    end else if (frame_event) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Counters and last trigger on clk_match
  logic [31:0] fcs_error_count;
  logic [31:0] trigger_count;
  logic [31:0] trigger_missed_count;
  logic [63:0] last_stamp;
  logic [15:0] last_match;

  always_ff @(posedge clk_match) begin
    if (reset || (register_write && register_word == REG_FCS_ERROR_COUNT[11:2])) begin
      fcs_error_count <= '0;
    end else if (fcs_error_event) begin
      fcs_error_count <= fcs_error_count + 32'd1;
    end
  end

  always_ff @(posedge clk_match) begin
    if (reset || (register_write && register_word == REG_TRIGGER_COUNT[11:2])) begin
      trigger_count <= '0;
    end else if (trigger_event) begin
      trigger_count <= trigger_count + 32'd1;
    end
  end

  always_ff @(posedge clk_match) begin
    if (reset || (register_write && register_word == REG_TRIGGER_MISSED[11:2])) begin
      trigger_missed_count <= '0;
    end else if (trigger_missed_event) begin
      trigger_missed_count <= trigger_missed_count + 32'd1;
    end
  end

  always_ff @(posedge clk_match) begin
    if (reset) begin
      last_stamp <= '0;
      last_match <= '0;
    end else if (trigger_event) begin
      last_stamp <= trigger_stamp;
      last_match <= trigger_mask;
    end
  end

  // Coefficient table
  // Half 0 is staged, and a write of half 1 writes the whole entry.
  logic [31:0] coef_stage;
  logic [31:0] coef_read;

  always_ff @(posedge clk_regs) begin
    if (write_strobe && hit_coefficients && !command_address[0]) begin
      coef_stage <= command_wdata;
    end
  end

  assign coef_enable = table_strobe && hit_coefficients && (command_address[0] || !command_write);
  assign coef_write = command_write;
  assign coef_address = command_address[8:1];
  assign coef_wdata = {command_wdata, coef_stage};

  always_ff @(posedge clk_front) begin
    if (step == 3'd3 && hit_coefficients) begin
      coef_read <= command_address[0] ? coef_rdata[63:32] : coef_rdata[31:0];
    end
  end

  // Pattern table
  // Words 0 to 6 are staged, and a write of word 7 writes the whole entry.
  logic [6:0][31:0] pattern_stage;
  logic [31:0]      pattern_read;

  always_ff @(posedge clk_regs) begin
    if (write_strobe && hit_patterns && command_address[2:0] != 3'd7) begin
      pattern_stage[command_address[2:0]] <= command_wdata;
    end
  end

  assign pattern_enable = table_strobe && hit_patterns && (command_address[2:0] == 3'd7 || !command_write);
  assign pattern_write = command_write;
  assign pattern_address = command_address[8:3];
  assign pattern_wdata = {command_wdata, pattern_stage};

  always_ff @(posedge clk_match) begin
    if (step == 3'd3 && hit_patterns) begin
      pattern_read <= pattern_rdata[32*command_address[2:0] +: 32];
    end
  end

  // Read data
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    case (register_word)
      REG_CTRL[11:2]: register_rdata = {26'd0, pre_adapt, adapt, main_tap, rate, arm, run};
      REG_STATUS[11:2]: register_rdata = {25'd0, hypothesis, clearing, record_open, block_lock, locked};
      REG_NCO_STEP[11:2]: register_rdata = {8'd0, nco_step};
      REG_LOOP_GAIN[11:2]: register_rdata = {20'd0, loop_ki, 4'd0, loop_kp};
      REG_SLICER_LEVEL[11:2]: register_rdata = {20'd0, slicer_level};
      REG_LOCK_CFG[11:2]: register_rdata = {16'd0, lock_errors, lock_run};
      REG_RECORD_CFG[11:2]: register_rdata = {26'd0, post_frames, 2'd0, pre_frames};
      REG_COND_ENABLE[11:2]: register_rdata = {16'd0, cond_enable};
      REG_SYMBOL_COUNT[11:2]: register_rdata = symbol_count;
      REG_FRAME_COUNT[11:2]: register_rdata = frame_count;
      REG_FCS_ERROR_COUNT[11:2]: register_rdata = fcs_error_count;
      REG_TRIGGER_COUNT[11:2]: register_rdata = trigger_count;
      REG_TRIGGER_MISSED[11:2]: register_rdata = trigger_missed_count;
      REG_LAST_STAMP_LO[11:2]: register_rdata = last_stamp[31:0];
      REG_LAST_STAMP_HI[11:2]: register_rdata = last_stamp[63:32];
      REG_LAST_MATCH[11:2]: register_rdata = {16'd0, last_match};
      default: begin
        if (is_tap) begin
          register_rdata = {16'd0, taps[16*tap_index +: 16]};
        end
      end
    endcase
  end

  // Answer
  always_ff @(posedge clk_on) begin
    if (step == 3'd4) begin
      ans_error <= access_error;
      if (access_error || command_write) begin
        ans_rdata <= '0;
      end else if (hit_coefficients) begin
        ans_rdata <= coef_read;
      end else if (hit_patterns) begin
        ans_rdata <= pattern_read;
      end else begin
        ans_rdata <= register_rdata;
      end
    end
  end

endmodule
