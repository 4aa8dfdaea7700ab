// Single-port 256x64 SRAM wrapper, enables held off in scan shift

module trg_sram_256x64 (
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

  assign macro_enable = enable & ~test_mode;
  assign macro_write = write_enable & ~test_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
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
