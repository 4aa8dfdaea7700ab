// Clock root: scan muxes, per-channel root gates and the always-on branch

module trg_clock_root #(
  parameter int CHANNELS = 2
) (
  input  logic                clk_smp,
  input  logic                clk_acq,
  input  logic                hclk,
  input  logic                scan_clk,
  input  logic                scan_mode,
  input  logic [CHANNELS-1:0] front_enable,
  input  logic [CHANNELS-1:0] match_enable,
  input  logic [CHANNELS-1:0] regs_enable,
  output logic                clk_smp_on,
  output logic                clk_acq_root,
  output logic                hclk_root,
  output logic [CHANNELS-1:0] clk_front,
  output logic [CHANNELS-1:0] clk_match,
  output logic [CHANNELS-1:0] clk_regs
);

  logic clk_smp_root;

  // Scan muxes
  trg_clock_mux u_smp_mux (
    .clk_functional (clk_smp),
    .clk_test       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (clk_smp_root)
  );

  trg_clock_mux u_acq_mux (
    .clk_functional (clk_acq),
    .clk_test       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (clk_acq_root)
  );

  trg_clock_mux u_hclk_mux (
    .clk_functional (hclk),
    .clk_test       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (hclk_root)
  );

  // Always-on branch
  trg_clock_delay u_on_delay (
    .clk_in  (clk_smp_root),
    .clk_out (clk_smp_on)
  );

  // Root gates of each channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    trg_clock_gate u_front_gate (
      .clk_in      (clk_smp_root),
      .enable      (front_enable[c]),
      .test_enable (scan_mode),
      .clk_out     (clk_front[c])
    );

    trg_clock_gate u_match_gate (
      .clk_in      (clk_smp_root),
      .enable      (match_enable[c]),
      .test_enable (scan_mode),
      .clk_out     (clk_match[c])
    );

    trg_clock_gate u_regs_gate (
      .clk_in      (clk_smp_root),
      .enable      (regs_enable[c]),
      .test_enable (scan_mode),
      .clk_out     (clk_regs[c])
    );

    // Gated edges on the root's rising edge only
    always @(posedge clk_front[c]) begin
      assert (clk_smp_root !== 1'b0) else $error("front clock rose while the clk_smp root is low");
    end

    always @(posedge clk_match[c]) begin
      assert (clk_smp_root !== 1'b0) else $error("match clock rose while the clk_smp root is low");
    end

    always @(posedge clk_regs[c]) begin
      assert (clk_smp_root !== 1'b0) else $error("register bank clock rose while the clk_smp root is low");
    end
  end

endmodule
