// Two-clock 128x64 register file wrapper, enables held off in scan shift

module trg_sram_2clk_128x64 (
  input  logic        write_clk,
  input  logic        read_clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic macro_write;
  logic macro_read;

  assign macro_write = write_enable & ~test_mode;
  assign macro_read = read_enable & ~test_mode;

  // Whole-word writes only
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // Enables held off in shift
  always @(posedge write_clk) begin
    if (test_mode === 1'b1) begin
      assert (macro_write === 1'b0) else $error("register file write enabled in scan shift");
    end
  end

  always @(posedge read_clk) begin
    if (test_mode === 1'b1) begin
      assert (macro_read === 1'b0) else $error("register file read enabled in scan shift");
    end
  end

endmodule
