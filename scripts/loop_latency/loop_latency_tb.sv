// Timing-recovery loop latency, measured between identical copies of edenton_trg
`timescale 1ns / 1ps

module loop_latency_tb #(
  parameter int COPIES = 16
);

  localparam int CHANNELS = 2;
  localparam int ADC_WORDS = 70000;
  localparam int SETUP_WORDS = 1100;
  localparam int WATCH_CYCLES = 64;
  localparam int LOCK_TIMEOUT = 60000;
  localparam logic [24:0] WINDOW_LOW = 25'h01_0000;
  localparam logic [24:0] WINDOW_HIGH = 25'h09_0000;
  localparam logic [24:0] LARGEST_STEP = 25'h03_8000;

  // Channel register offsets
  localparam logic [13:0] CTRL = 14'h0000;
  localparam logic [13:0] STATUS = 14'h0004;
  localparam logic [13:0] NCO_STEP = 14'h0008;
  localparam logic [13:0] TAP_PRECURSOR = 14'h0040;
  localparam logic [13:0] COEFFICIENT_TABLE = 14'h1000;
  localparam logic [13:0] PATTERN_TABLE = 14'h2000;

  // Clocks
  // hclk is exactly five clk_smp periods, so every copy sees the same phases.
  logic clk_smp = 1'b0;
  logic clk_acq = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #0.21;
    forever #0.5 clk_smp = ~clk_smp;
  end

  initial begin
    #0.62;
    forever #1.25 clk_acq = ~clk_acq;
  end

  initial begin
    #1.39;
    forever #2.5 hclk = ~hclk;
  end

  initial begin
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Inputs to every copy
  logic        smp_rst_n = 1'b0;
  logic        acq_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] adc_data [CHANNELS];
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;

  // Outputs of every copy
  logic [31:0] hrdata [COPIES];
  logic        hreadyout [COPIES];
  logic        hresp [COPIES];
  logic [24:0] position [COPIES][CHANNELS];

  // NCO position and coefficient table access
  // The script writes these macros for RTL, where the bench writes the
  // register, or for a netlist, where it forces the flops' outputs for a cycle.
`include "design_access.svh"

  logic [24:0] forced_position [COPIES][CHANNELS];

  // Coefficient tables
  // They are written straight into every copy's macro model, because their
  // 1,024 AHB writes would take 40,000 cycles, six times the rest of the run.
  logic [63:0] coefficients [CHANNELS][256];
  bit          tables_loaded = 1'b0;

  // Copy 0 is the reference and answers the bus for all of them.
  logic hready;
  assign hready = hreadyout[0];

  for (genvar k = 0; k < COPIES; k++) begin : copy
    logic         trig0_valid;
    logic [63:0]  trig0_stamp;
    logic         trig1_valid;
    logic [63:0]  trig1_stamp;
    logic [127:0] rec0_data;
    logic         rec0_valid;
    logic [127:0] rec1_data;
    logic         rec1_valid;
    logic [15:0]  scan_out;

    edenton_trg dut (
      .clk_smp     (clk_smp),
      .smp_rst_n   (smp_rst_n),
      .adc0_data   (adc_data[0]),
      .adc1_data   (adc_data[1]),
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
      .hsel        (hsel),
      .haddr       (haddr),
      .htrans      (htrans),
      .hwrite      (hwrite),
      .hsize       (3'b010),
      .hburst      (3'b000),
      .hprot       (4'b0011),
      .hmastlock   (1'b0),
      .hready      (hready),
      .hwdata      (hwdata),
      .hrdata      (hrdata[k]),
      .hreadyout   (hreadyout[k]),
      .hresp       (hresp[k]),
      .scan_clk    (scan_clk),
      .scan_mode   (1'b0),
      .scan_en     (1'b0),
      .scan_in     (16'h0000),
      .scan_out    (scan_out)
    );

    // NCO position registers
    assign position[k][0] = `NCO_POSITION_0;
    assign position[k][1] = `NCO_POSITION_1;

    // Coefficient tables
    initial begin
      wait (tables_loaded);
      for (int phase = 0; phase < 256; phase++) begin
        `COEFFICIENT_TABLE_0[phase] = coefficients[0][phase];
        `COEFFICIENT_TABLE_1[phase] = coefficients[1][phase];
      end
    end
  end

  // Failure
  bit failed = 1'b0;

  task automatic fail(string message);
    $display("ERROR %s", message);
    failed = 1'b1;
  endtask

  // AHB-Lite master
  // hready is sampled at the falling edge, where every copy's outputs are settled.
  task automatic ahb_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] rdata);
    bit ready;
    int waits;
    @(posedge hclk);
    #0.3;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    do begin
      @(negedge hclk);
      ready = hready;
      @(posedge hclk);
    end while (!ready);
    #0.3;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    waits = 0;
    do begin
      @(negedge hclk);
      ready = hready;
      rdata = hrdata[0];
      if (ready && hresp[0]) begin
        fail($sformatf("AHB access to %h answered ERROR", address));
      end
      @(posedge hclk);
      waits++;
    end while (!ready && waits < 200);
    if (!ready) begin
      fail($sformatf("AHB access to %h never finished", address));
    end
  endtask

  task automatic channel_write(int channel, logic [13:0] offset, logic [31:0] data);
    logic [31:0] unused;
    ahb_access(16'h4000 * (channel + 1) + 16'(offset), 1'b1, data, unused);
  endtask

  task automatic channel_read(int channel, logic [13:0] offset, output logic [31:0] data);
    ahb_access(16'h4000 * (channel + 1) + 16'(offset), 1'b0, 32'h0, data);
  endtask

  // Cases
  // Each channel plays its case's ADC words from the cycle in which RUN is
  // written. The setup list is applied without the pattern table, since the
  // channels are never armed here, and the coefficient table goes straight
  // into the macro model.
  logic [63:0] adc0_words [ADC_WORDS];
  logic [63:0] adc1_words [ADC_WORDS];
  logic [47:0] setup0_words [SETUP_WORDS];
  logic [47:0] setup1_words [SETUP_WORDS];
  int          setup_count [CHANNELS];
  string       case_path [CHANNELS];
  bit          streaming = 1'b0;
  int          adc_index = 0;

  int          adc_count [CHANNELS];

  function automatic logic [63:0] adc_word(int channel, int index);
    return (channel == 0) ? adc0_words[index] : adc1_words[index];
  endfunction

  function automatic logic [47:0] setup_word(int channel, int index);
    return (channel == 0) ? setup0_words[index] : setup1_words[index];
  endfunction

  // The word counts come from the case's own summary, since Verilator has no
  // unknown value to mark the end of a file.
  function automatic int case_number(string path, string key);
    int    handle;
    int    value;
    string line;
    string name;
    handle = $fopen({path, "/case.txt"}, "r");
    if (handle == 0) begin
      return -1;
    end
    value = -1;
    while (!$feof(handle)) begin
      void'($fgets(line, handle));
      name = "";
      if ($sscanf(line, "%s = %d", name, value) == 2 && name == key) begin
        break;
      end
      value = -1;
    end
    $fclose(handle);
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("case0=%s", case_path[0]) || !$value$plusargs("case1=%s", case_path[1])) begin
      fail("+case0 and +case1 must name the two cases");
      $finish;
    end
    if ($value$plusargs("first_step=%d", first_step) && first_step < 1) begin
      fail("+first_step must be at least 1");
      $finish;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      adc_count[c] = case_number(case_path[c], "cycles");
      setup_count[c] = case_number(case_path[c], "setup_writes");
      if (adc_count[c] <= 0 || adc_count[c] > ADC_WORDS || setup_count[c] <= 0 || setup_count[c] > SETUP_WORDS) begin
        fail($sformatf("case %s: bad or missing cycles (%0d) or setup_writes (%0d)", case_path[c], adc_count[c],
                       setup_count[c]));
        $finish;
      end
    end
    $readmemh({case_path[0], "/adc.hex"}, adc0_words, 0, adc_count[0] - 1);
    $readmemh({case_path[1], "/adc.hex"}, adc1_words, 0, adc_count[1] - 1);
    $readmemh({case_path[0], "/setup.hex"}, setup0_words, 0, setup_count[0] - 1);
    $readmemh({case_path[1], "/setup.hex"}, setup1_words, 0, setup_count[1] - 1);
  end

  always @(posedge clk_smp) begin
    #0.1;
    for (int c = 0; c < CHANNELS; c++) begin
      adc_data[c] = streaming ? adc_word(c, adc_index) : 64'h0;
    end
    if (streaming) begin
      adc_index++;
      if (adc_index >= adc_count[0] || adc_index >= adc_count[1]) begin
        fail("ran out of ADC words");
        $finish;
      end
    end
  end

  // Cycle count and emission
  // A symbol leaves the NCO in a cycle whose position register lies in
  // [1, 9) samples, so both copies' emissions follow from the positions alone.
  int cycle = 0;

  always @(posedge clk_smp) begin
    cycle <= cycle + 1;
  end

  function automatic bit emits(logic [24:0] value);
    return value >= WINDOW_LOW && value < WINDOW_HIGH;
  endfunction

  // Injection results
  // Copy k makes phase step number first_step + k - 1, so a run of few
  // copies can take any part of the full set of steps.
  int          first_step = 1;
  int          latency [COPIES][CHANNELS];
  int          gap [COPIES][CHANNELS];
  int          inject_cycle [COPIES][CHANNELS];
  string       outcome [COPIES][CHANNELS];
  bit          injecting = 1'b0;
  logic [23:0] nominal_step [CHANNELS];

  // Phase steps
  // Copy k steps each channel's NCO position once, at an emission cycle of its
  // step number's time. The step is 1/32 of a symbol, at most 3.5 samples,
  // and points to the middle of the emission window so that this symbol still
  // leaves in its cycle. The response is the first edge at which the two positions no
  // longer differ by the step. A change that follows an emission seen by one
  // copy only comes from the step itself, and that injection is set aside.
  for (genvar k = 1; k < COPIES; k++) begin : disturb
    for (genvar c = 0; c < CHANNELS; c++) begin : channel
      initial begin
        logic [24:0] delta;
        logic [24:0] size;
        bit          emission_differs;
        latency[k][c] = -1;
        gap[k][c] = -1;
        inject_cycle[k][c] = -1;
        outcome[k][c] = "not injected";
        wait (injecting);
        repeat ((first_step + k - 1) * 41 + c * 13) @(posedge clk_smp);
        #0.5;
        while (!emits(position[k][c])) begin
          @(posedge clk_smp);
          #0.5;
        end
        if (position[k][c] !== position[0][c]) begin
          fail($sformatf("copy %0d channel %0d differs from the reference before its step", k, c));
        end
        size = 25'(nominal_step[c] >> 5);
        if (size > LARGEST_STEP) begin
          size = LARGEST_STEP;
        end
        delta = (position[k][c] < 25'h05_0000) ? size : -size;
        forced_position[k][c] = position[k][c] + delta;
        if (c == 0) begin
          `STEP_POSITION_0(copy[k], forced_position[k][0])
        end else begin
          `STEP_POSITION_1(copy[k], forced_position[k][1])
        end
        inject_cycle[k][c] = cycle;
        outcome[k][c] = "no response";
        emission_differs = 1'b0;
        for (int edge_count = 1; edge_count <= WATCH_CYCLES; edge_count++) begin
          emission_differs = emission_differs || (emits(position[k][c]) != emits(position[0][c]));
          @(posedge clk_smp);
          #0.1;
          if (edge_count == 1 && c == 0) begin
            `RELEASE_POSITION_0(copy[k])
          end else if (edge_count == 1) begin
            `RELEASE_POSITION_1(copy[k])
          end
          #0.4;
          if (gap[k][c] < 0 && emits(position[0][c])) begin
            gap[k][c] = edge_count;
          end
          if (position[k][c] - position[0][c] != delta) begin
            if (emission_differs) begin
              outcome[k][c] = "emission moved by the step";
            end else begin
              outcome[k][c] = "loop response";
              latency[k][c] = edge_count;
            end
            break;
          end
        end
      end
    end
  end

  // Setup and lock
  initial begin
    logic [31:0] value;
    logic [31:0] ctrl [CHANNELS];
    int          waited;
    bit          locked [CHANNELS];

    // Reset
    repeat (20) @(posedge clk_smp);
    #0.3;
    smp_rst_n = 1'b1;
    acq_rst_n = 1'b1;
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (20) @(posedge hclk);

    // Setup
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] staged;
      ctrl[c] = 32'h0;
      for (int i = 0; i < setup_count[c]; i++) begin
        logic [47:0] word;
        word = setup_word(c, i);
        if (word[45:32] >= PATTERN_TABLE) begin
          continue;
        end
        if (word[45:32] >= COEFFICIENT_TABLE) begin
          if (word[34]) begin
            coefficients[c][word[42:35]] = {word[31:0], staged};
          end else begin
            staged = word[31:0];
          end
          continue;
        end
        if (word[45:32] == CTRL) begin
          ctrl[c] = word[31:0];
        end
        if (word[45:32] == NCO_STEP) begin
          nominal_step[c] = word[23:0];
        end
        channel_write(c, word[45:32], word[31:0]);
      end

      // The precursor tap answers a phase step one symbol before the main
      // cursor does, so it is cleared to measure along the main cursor.
      if (ctrl[c][3]) begin
        channel_write(c, TAP_PRECURSOR, 32'h0);
      end
    end
    tables_loaded = 1'b1;
    @(posedge clk_smp);
    $display("NOTE CTRL %h on channel 0, %h on channel 1, setup done in cycle %0d", ctrl[0], ctrl[1], cycle);
    if (ctrl[0][3] !== 1'b1 || ctrl[0][2] !== 1'b1 || ctrl[1][3] !== 1'b0 || ctrl[1][2] !== 1'b0) begin
      fail("case 0 must be 1000BASE-T1 with MAIN_TAP 1 and case 1 100BASE-T1 with MAIN_TAP 0");
    end

    // Run
    streaming = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_write(c, CTRL, ctrl[c] | 32'h1);
    end

    // Lock
    waited = 0;
    locked = '{1'b0, 1'b0};
    while (!(locked[0] && locked[1]) && waited < LOCK_TIMEOUT && !failed) begin
      repeat (200) @(posedge clk_smp);
      waited += 200;
      for (int c = 0; c < CHANNELS; c++) begin
        channel_read(c, STATUS, value);
        if (value[0] && !locked[c]) begin
          $display("NOTE channel %0d locked %0d cycles after RUN", c, waited);
        end
        locked[c] = value[0];
      end
    end
    if (!(locked[0] && locked[1])) begin
      fail($sformatf("descrambler lock not reached (%b %b) within %0d cycles", locked[0], locked[1], waited));
    end

    // Phase steps
    if (!failed) begin
      repeat (2000) @(posedge clk_smp);
      injecting = 1'b1;
      repeat ((first_step + COPIES - 1) * 41 + 26 + 40 + 2 * WATCH_CYCLES) @(posedge clk_smp);
    end

    // Results
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 1; k < COPIES; k++) begin
        $display("INJECTION channel %0d step %0d: cycle %0d, next symbol after %0d cycles, %s, latency %0d",
                 c, first_step + k - 1, inject_cycle[k][c], gap[k][c], outcome[k][c], latency[k][c]);
      end
    end
    $display("END");
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    fail("watchdog");
    $finish;
  end

endmodule
