// clk_smp side of one channel's toggle handshake

module trg_handshake_target (
  input  logic clk,
  input  logic reset,
  input  logic clear_request,
  input  logic req_toggle,
  input  logic finish,
  output logic pending,
  output logic clear,
  output logic acknowledged,
  output logic ack_toggle,
  output logic clear_ack
);

  logic link_clear;
  logic req_synced;
  logic ack_last;

  // The hclk side clears us through a reset synchronizer, so the clear takes
  // effect even while clk_smp is stopped and is seen at the first edge after
  // the clock restarts.
  trg_reset_sync #(
    .STAGES (trg_pkg::SMP_SYNC_STAGES)
  ) u_clear_sync (
    .clk           (clk),
    .reset_n_async (~clear_request),
    .reset         (link_clear)
  );

  trg_sync #(
    .STAGES (trg_pkg::SMP_SYNC_STAGES)
  ) u_req_sync (
    .clk      (clk),
    .data_in  (req_toggle),
    .data_out (req_synced)
  );

  assign clear = reset | link_clear;

  // Clear status back to hclk
  always_ff @(posedge clk) begin
    clear_ack <= clear;
  end

  // Acknowledge
  // This flop alone decides whether an access is answered, and the write of
  // the access follows from its toggle, so the hclk side's clear can never
  // split the answer from the write. The clear only stops the toggle and
  // leaves its value for the hclk side, which aligns its request toggle to
  // it before releasing the clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_toggle <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      ack_toggle <= ack_toggle ^ (finish & ~link_clear);
      ack_last <= ack_toggle;
    end
  end

  assign acknowledged = ack_toggle ^ ack_last;
  assign pending = (req_synced != ack_toggle) & ~clear;

endmodule
