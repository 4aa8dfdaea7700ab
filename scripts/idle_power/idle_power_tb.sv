// Idle activity of an edenton_trg netlist: both channels disarmed, AHB quiet
`timescale 1ns / 1ps

module idle_power_tb #(
  parameter int SMP_PERIOD_PS = 1000,
  parameter int ACQ_PERIOD_PS = 2500,
  parameter int HCLK_PERIOD_PS = 5000,
  parameter int SETTLE = 500,
  parameter int WINDOW = 2000
);

  logic         clk_smp = 1'b0;
  logic         clk_acq = 1'b0;
  logic         hclk = 1'b0;
  logic         smp_rst_n = 1'b0;
  logic         acq_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [63:0]  adc0_data = '0;
  logic [63:0]  adc1_data = '0;

  wire          trig0_valid;
  wire  [63:0]  trig0_stamp;
  wire          trig1_valid;
  wire  [63:0]  trig1_stamp;
  wire  [127:0] rec0_data;
  wire          rec0_valid;
  wire  [127:0] rec1_data;
  wire          rec1_valid;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire  [15:0]  scan_out;

  // AHB idle, records always taken, scan off
  edenton_trg dut (
    .clk_smp     (clk_smp),
    .smp_rst_n   (smp_rst_n),
    .adc0_data   (adc0_data),
    .adc1_data   (adc1_data),
    .trig0_valid (trig0_valid),
    .trig0_stamp (trig0_stamp),
    .trig1_valid (trig1_valid),
    .trig1_stamp (trig1_stamp),
    .clk_acq     (clk_acq),
    .acq_rst_n   (acq_rst_n),
    .rec0_data   (rec0_data),
    .rec0_valid  (rec0_valid),
    .rec0_ready  (1'b1),
    .rec1_data   (rec1_data),
    .rec1_valid  (rec1_valid),
    .rec1_ready  (1'b1),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       (16'h0000),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b000),
    .hburst      (3'b000),
    .hprot       (4'b0000),
    .hmastlock   (1'b0),
    .hready      (1'b1),
    .hwdata      (32'h0000_0000),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // Clocks at unrelated offsets
  initial begin
    #0.211;
    forever #(SMP_PERIOD_PS / 2000.0) clk_smp = ~clk_smp;
  end

  initial begin
    #0.617;
    forever #(ACQ_PERIOD_PS / 2000.0) clk_acq = ~clk_acq;
  end

  initial begin
    #1.389;
    forever #(HCLK_PERIOD_PS / 2000.0) hclk = ~hclk;
  end

  // Fresh ADC samples every cycle, changed on the falling edge
  always @(negedge clk_smp) begin
    adc0_data <= {$urandom, $urandom};
    adc1_data <= {$urandom, $urandom};
  end

  string dump_file;
  realtime start;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $display("ERROR plusarg +dump is needed");
      $finish;
    end

    // Resets: hresetn is released on an hclk edge, as the fabric does
    repeat (16) @(posedge hclk);
    hresetn <= 1'b1;
    #0.3;
    smp_rst_n = 1'b1;
    acq_rst_n = 1'b1;

    repeat (SETTLE) @(posedge clk_smp);

    // Window
    start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    repeat (WINDOW) @(posedge clk_smp);
    // One step more, so the dump records the last edge of the window
    #0.001;
    $dumpflush;
    $display("DONE %0d cycles dumped from %.3f ns", WINDOW, start);
    $finish;
  end

endmodule
