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
  logic macro_write_clk;
  logic macro_read_clk;

  assign macro_write = write_enable & ~test_mode;
  assign macro_read = read_enable & ~test_mode;

  // Access gates
  // The macro's view charges both clock pins on every edge, enabled or not,
  // so each side's clock reaches the macro only in the cycles in which that
  // side acts. In shift scan_mode holds the gates open and the enables off.
  trg_clock_gate u_write_gate (
    .clk_in      (write_clk),
    .enable      (macro_write),
    .test_enable (test_mode),
    .clk_out     (macro_write_clk)
  );

  trg_clock_gate u_read_gate (
    .clk_in      (read_clk),
    .enable      (macro_read),
    .test_enable (test_mode),
    .clk_out     (macro_read_clk)
  );

  // Whole-word writes only
  fakeregfile_128x64 u_macro (
    .wclk      (macro_write_clk),
    .rclk      (macro_read_clk),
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

  // Macro edges against enabled cycles, each side
  int unsigned enabled_writes = 0;
  int unsigned write_edges = 0;
  int unsigned enabled_reads = 0;
  int unsigned read_edges = 0;

  always @(posedge write_clk) begin
    enabled_writes <= enabled_writes + int'((macro_write | test_mode) === 1'b1);
  end

  always @(posedge macro_write_clk) begin
    assert (macro_write_clk !== 1'b1 || (macro_write | test_mode) === 1'b1) else $error("register file write clock without its enable");
    write_edges <= write_edges + int'(macro_write_clk === 1'b1);
  end

  always @(negedge write_clk) begin
    assert (write_edges == enabled_writes) else $error("register file write enable set without a clock edge");
  end

  always @(posedge read_clk) begin
    enabled_reads <= enabled_reads + int'((macro_read | test_mode) === 1'b1);
  end

  always @(posedge macro_read_clk) begin
    assert (macro_read_clk !== 1'b1 || (macro_read | test_mode) === 1'b1) else $error("register file read clock without its enable");
    read_edges <= read_edges + int'(macro_read_clk === 1'b1);
  end

  always @(negedge read_clk) begin
    assert (read_edges == enabled_reads) else $error("register file read enable set without a clock edge");
  end

endmodule
