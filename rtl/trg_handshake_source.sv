// hclk side of one channel's toggle handshake and its clear sequence.
// A request flips req_toggle and is answered when the synchronized ack_toggle
// equals it again. Resets and time-outs raise clear_request, which holds the
// channel's receiver in its clear through a reset synchronizer and stops its
// acknowledge at once, even with clk_smp stopped. Once clear_ack has been
// seen for a few cycles we copy the acknowledge into req_toggle, so no request
// is left pending, then drop the clear and wait for clear_ack to fall.

module trg_handshake_source (
  input  logic clk,
  input  logic reset,
  input  logic smp_reset,
  input  logic start,
  input  logic abandon,
  input  logic ack_toggle,
  input  logic clear_ack,
  output logic req_toggle,
  output logic clear_request,
  output logic ready,
  output logic after_reset,
  output logic smp_cause,
  output logic answered
);

  import trg_pkg::*;

  typedef enum logic [1:0] {
    LINK_READY   = 2'd0,
    LINK_HOLD    = 2'd1,
    LINK_ALIGN   = 2'd2,
    LINK_RELEASE = 2'd3
  } link_state_t;

  localparam int SETTLE_WIDTH = 2;

  link_state_t             state;
  logic                    ack_synced;
  logic                    clear_ack_synced;
  logic [SETTLE_WIDTH-1:0] settle;

  // Answer and clear status from clk_smp
  trg_sync #(
    .STAGES (HCLK_SYNC_STAGES)
  ) u_ack_sync (
    .clk      (clk),
    .data_in  (ack_toggle),
    .data_out (ack_synced)
  );

  trg_sync #(
    .STAGES (HCLK_SYNC_STAGES)
  ) u_clear_ack_sync (
    .clk      (clk),
    .data_in  (clear_ack),
    .data_out (clear_ack_synced)
  );

  // Clear sequence
  // The acknowledge is copied only after clear_ack has held for
  // HANDSHAKE_SETTLE_CYCLES, which also covers a clk_smp reset that reaches
  // the acknowledge a few clk_smp edges after clear_ack rose. A time-out
  // decides its answer before that, since clear_ack needs a clk_smp edge and
  // two hclk stages to arrive.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= LINK_HOLD;
      clear_request <= 1'b1;
      req_toggle <= 1'b0;
      after_reset <= 1'b1;
      smp_cause <= 1'b0;
      settle <= SETTLE_WIDTH'(HANDSHAKE_SETTLE_CYCLES);
    end else if (smp_reset || abandon) begin
      state <= LINK_HOLD;
      clear_request <= 1'b1;
      after_reset <= 1'b0;
      smp_cause <= smp_reset;
      settle <= SETTLE_WIDTH'(HANDSHAKE_SETTLE_CYCLES);
    end else begin
      case (state)
        LINK_READY: begin
          if (start) begin
            req_toggle <= ~req_toggle;
          end
        end
        LINK_HOLD: begin
          if (!clear_ack_synced) begin
            settle <= SETTLE_WIDTH'(HANDSHAKE_SETTLE_CYCLES);
          end else if (settle != '0) begin
            settle <= settle - 1'b1;
          end else begin
            state <= LINK_ALIGN;
            req_toggle <= ack_synced;
          end
        end
        // One cycle between the new request toggle and the release, so the
        // toggle is through its synchronizer before the clear ends
        LINK_ALIGN: begin
          state <= LINK_RELEASE;
          clear_request <= 1'b0;
        end
        default: begin
          if (!clear_ack_synced) begin
            state <= LINK_READY;
            after_reset <= 1'b0;
            smp_cause <= 1'b0;
          end
        end
      endcase
    end
  end

  assign ready = (state == LINK_READY);
  assign answered = (ack_synced == req_toggle);

endmodule
