// Single-port 256x64 SRAM wrapper, enables held off in scan shift

module trg_sram_256x64 #(
  parameter bit ACCESS_GATE = 1'b1
) (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_enable;
  logic macro_write;
  logic macro_clk;

  assign macro_enable = enable & ~test_mode;
  assign macro_write = write_enable & ~test_mode;

  // Access gate
  // The macro's view charges its clock pin on every edge, enabled or not, so
  // the clock reaches the macro only in the cycles in which it reads or
  // writes. The gate's own enable is the macro's, so the macro sees the same
  // accesses. In shift scan_mode holds the gate open and the enables off.
  if (ACCESS_GATE) begin : gen_access_gate
    trg_clock_gate u_access_gate (
      .clk_in      (clk),
      .enable      (macro_enable),
      .test_enable (test_mode),
      .clk_out     (macro_clk)
    );

    // Macro edges against enabled cycles
    int unsigned enabled_edges = 0;
    int unsigned macro_edges = 0;

    always @(posedge clk) begin
      enabled_edges <= enabled_edges + int'((macro_enable | test_mode) === 1'b1);
    end

    always @(posedge macro_clk) begin
      assert (macro_clk !== 1'b1 || (macro_enable | test_mode) === 1'b1) else $error("SRAM clocked without its enable");
      macro_edges <= macro_edges + int'(macro_clk === 1'b1);
    end

    always @(negedge clk) begin
      assert (macro_edges == enabled_edges) else $error("SRAM enable set without a clock edge");
    end
  end else begin : gen_free_clock
    assign macro_clk = clk;
  end

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Enables held off in shift
  always @(posedge clk) begin
    if (test_mode === 1'b1) begin
      assert (macro_enable === 1'b0 && macro_write === 1'b0) else $error("SRAM enabled in scan shift");
    end
  end

endmodule
