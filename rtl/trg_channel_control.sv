// Always-on channel control: root gate enables and the RUN and ARM clears.
// Setting RUN or ARM first waits for an open record to write its end word,
// then holds run_clear or arm_clear for CLEAR_CYCLES with the gates open.
// Every gate is also held open through its domain's reset and a short tail,
// because the scan flops behind it have no reset pin.

module trg_channel_control (
  input  logic clk,
  input  logic reset,
  input  logic acq_reset,

  input  logic run,
  input  logic arm,
  input  logic record_busy,
  input  logic access_regs,
  input  logic access_front,
  input  logic access_match,

  output logic front_enable,
  output logic match_enable,
  output logic regs_enable,
  output logic front_reset,
  output logic match_reset,
  output logic history_reset,
  output logic match_clear,
  output logic arm_active,
  output logic clearing
);

  import trg_pkg::*;

  localparam int TAIL_WIDTH = 4;
  localparam int CLEAR_WIDTH = 4;

  // Reset tails
  logic [TAIL_WIDTH-1:0] reset_tail;
  logic [TAIL_WIDTH-1:0] acq_reset_tail;
  logic                  reset_hold;
  logic                  acq_reset_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_tail <= TAIL_WIDTH'(GATE_RESET_TAIL);
    end else if (reset_tail != '0) begin
      reset_tail <= reset_tail - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (acq_reset) begin
      acq_reset_tail <= TAIL_WIDTH'(GATE_RESET_TAIL);
    end else if (acq_reset_tail != '0) begin
      acq_reset_tail <= acq_reset_tail - 1'b1;
    end
  end

  assign reset_hold = reset || (reset_tail != '0);
  assign acq_reset_hold = acq_reset || (acq_reset_tail != '0);

  // RUN and ARM clears
  logic                   run_clear;
  logic                   arm_clear;
  logic                   run_active;
  logic                   run_seen;
  logic                   arm_seen;
  logic                   run_pending;
  logic                   arm_pending;
  logic                   clear_phase;
  logic [CLEAR_WIDTH-1:0] clear_count;
  logic                   clear_done;

  assign clear_done = clear_phase && (clear_count == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      run_seen <= 1'b0;
      arm_seen <= 1'b0;
      run_pending <= 1'b0;
      arm_pending <= 1'b0;
      clear_phase <= 1'b0;
      clear_count <= '0;
    end else begin
      run_seen <= run;
      arm_seen <= arm;

      if (run && !run_seen) begin
        run_pending <= 1'b1;
      end else if (clear_done) begin
        run_pending <= 1'b0;
      end

      if (arm && !arm_seen) begin
        arm_pending <= 1'b1;
      end else if (clear_done) begin
        arm_pending <= 1'b0;
      end

      if (clear_phase) begin
        clear_count <= clear_count - 1'b1;
        if (clear_done) begin
          clear_phase <= 1'b0;
        end
      end else if ((run_pending || arm_pending) && !record_busy) begin
        clear_phase <= 1'b1;
        clear_count <= CLEAR_WIDTH'(CLEAR_CYCLES - 1);
      end
    end
  end

  assign run_clear = clear_phase && run_pending;
  assign arm_clear = clear_phase && arm_pending;
  assign run_active = run && !run_pending;
  assign arm_active = arm && run_active && !arm_pending;
  assign clearing = run_pending || arm_pending;

  // Unit resets, one register past the tree
  // The front, frame match and FCS are held in reset whenever they are not
  // running, so the gated edges of a table or tap access cannot move data
  // through them. History takes only the clears, because the record builder
  // may still read a frame from it after a stop.
  always_ff @(posedge clk) begin
    front_reset <= reset || !run_active;
    match_reset <= reset || !arm_active;
    history_reset <= reset || run_clear || arm_clear;
    match_clear <= run_clear || arm_clear;
  end

  // Stop tails
  // A gate stays open for a few cycles after its logic stops, so the hold
  // in reset above is clocked in and no valid bit is left high behind it.
  logic [TAIL_WIDTH-1:0] front_tail;
  logic [TAIL_WIDTH-1:0] match_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_tail <= '0;
    end else if (run_active) begin
      front_tail <= TAIL_WIDTH'(GATE_RESET_TAIL);
    end else if (front_tail != '0) begin
      front_tail <= front_tail - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      match_tail <= '0;
    end else if (arm_active) begin
      match_tail <= TAIL_WIDTH'(GATE_RESET_TAIL);
    end else if (match_tail != '0) begin
      match_tail <= match_tail - 1'b1;
    end
  end

  // Gate enables
  logic front_open;
  logic match_open;
  logic regs_open;

  always_ff @(posedge clk) begin
    front_open <= run || reset_hold || run_pending || (front_tail != '0);
    match_open <= arm_active || record_busy || reset_hold || acq_reset_hold || run_pending || arm_pending
                  || (match_tail != '0);
    regs_open <= reset_hold;
  end

  assign front_enable = front_open || access_front;
  assign match_enable = match_open || access_match;
  assign regs_enable = regs_open || access_regs;

  // Idle match gate check
  // Once frame match, history and the record builder have had no use for
  // the match gate for 15 cycles, longer than the enable register and the
  // stop tail take, the gate must be closed. The count feeds nothing but
  // the assertion, so synthesis removes it.
  logic [TAIL_WIDTH-1:0] match_idle_cycles;

  always_ff @(posedge clk) begin
    if (reset || acq_reset || arm_active || record_busy || clearing || access_match) begin
      match_idle_cycles <= '0;
    end else if (match_idle_cycles != '1) begin
      match_idle_cycles <= match_idle_cycles + 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!reset && match_idle_cycles == '1 && !access_match) begin
      assert (match_enable === 1'b0) else $error("match gate open while its logic is idle");
    end
  end

endmodule
