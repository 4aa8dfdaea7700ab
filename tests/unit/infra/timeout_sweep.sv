// Sweep of a channel write across a clk_smp stop and restart

module timeout_sweep;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks
  // clk_smp stops low after a chosen number of rising edges, and starts again
  // with a rising edge at any chosen time.
  logic clk_smp = 1'b0;
  logic clk_acq = 1'b0;
  logic hclk = 1'b0;
  logic smp_running = 1'b1;

  initial begin
    forever begin
      if (!smp_running) begin
        @(posedge smp_running);
      end
      clk_smp = 1'b1;
      #0.5;
      clk_smp = 1'b0;
      #0.5;
    end
  end

  always #1.25 clk_acq = ~clk_acq;
  always #2.5 hclk = ~hclk;

  // Ports
  logic         smp_rst_n = 1'b0;
  logic         acq_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         trig0_valid;
  logic [63:0]  trig0_stamp;
  logic         trig1_valid;
  logic [63:0]  trig1_stamp;
  logic [127:0] rec0_data;
  logic         rec0_valid;
  logic [127:0] rec1_data;
  logic         rec1_valid;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [15:0]  scan_out;

  edenton_trg dut (
    .clk_smp     (clk_smp),
    .smp_rst_n   (smp_rst_n),
    .adc0_data   (64'h0),
    .adc1_data   (64'h0),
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
    .hready      (hreadyout),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  localparam logic [15:0] DOMAIN_STATUS = 16'h0004;
  localparam logic [15:0] COND_ENABLE = 16'h001C;
  localparam logic [15:0] TAP_2 = 16'h0048;
  localparam logic [15:0] COEF_ENTRY = 16'h1000 + 16'(8 * 23);
  localparam logic [15:0] PATTERN_ENTRY = 16'h2000 + 16'(32 * 9);
  localparam int KINDS = 4;

  function automatic logic [15:0] channel_base(input int channel);
    return channel == 0 ? 16'h4000 : 16'h8000;
  endfunction

  // Register write, tap write, coefficient half 1 and pattern word 7. The
  // table words write the whole entry from the staged words.
  function automatic logic [15:0] target(input int channel, input int kind);
    case (kind)
      0: return channel_base(channel) + COND_ENABLE;
      1: return channel_base(channel) + TAP_2;
      2: return channel_base(channel) + COEF_ENTRY + 16'd4;
      default: return channel_base(channel) + PATTERN_ENTRY + 16'd28;
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "COND_ENABLE";
      1: return "TAP[2]";
      2: return "coefficient half 1";
      default: return "pattern word 7";
    endcase
  endfunction

  function automatic logic [31:0] value(input int channel, input int kind, input int serial);
    logic [31:0] word;
    word = 32'h5A00_0000 ^ 32'(serial * 7919 + channel * 131 + kind * 17);
    return kind < 2 ? {16'd0, word[15:0]} : word;
  endfunction

  // AHB master, driven and sampled at the falling edge of hclk
  realtime address_phase;
  event    address_taken;

  task automatic transfer(input logic [15:0] address, input logic write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error, output int waits);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    while (!hreadyout) begin
      @(negedge hclk);
    end
    @(posedge hclk);
    address_phase = $realtime;
    -> address_taken;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    waits = 0;
    while (!hreadyout) begin
      waits++;
      if (waits > 200) begin
        $display("FATAL data phase never ended");
        $finish;
      end
      @(negedge hclk);
    end
    rdata = hrdata;
    error = hresp;
  endtask

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 40) begin
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    transfer(address, 1'b1, wdata, rdata, error, waits);
    if (error) fail($sformatf("set-up write of %h refused", address));
  endtask

  task automatic read_settled(input logic [15:0] address, output logic [31:0] rdata);
    logic error;
    int   waits;
    int   tries;
    tries = 0;
    do begin
      transfer(address, 1'b0, '0, rdata, error, waits);
      tries++;
    end while (error && tries < 100);
    if (error) fail($sformatf("read of %h still refused", address));
  endtask

  task automatic wait_domains_ready();
    logic [31:0] rdata;
    logic        error;
    int          waits;
    int          tries;
    tries = 0;
    do begin
      transfer(DOMAIN_STATUS, 1'b0, '0, rdata, error, waits);
      tries++;
    end while (rdata[3:0] != 4'b0000 && tries < 200);
    if (rdata[3:0] != 4'b0000) fail($sformatf("domains never ready, DOMAIN_STATUS %h", rdata));
  endtask

  // Set the clk_smp phase against hclk with the channels idle
  task automatic set_phase(input realtime phase);
    @(posedge hclk);
    smp_running = 1'b0;
    @(posedge hclk);
    #(phase);
    smp_running = 1'b1;
  endtask

  // One case
  logic [31:0] stored [2][KINDS];
  int cases = 0;
  int answered_okay = 0;
  int answered_error = 0;
  int lost_okay = 0;
  int landed_error = 0;
  int wrong_next = 0;
  int other_changed = 0;
  int landed_kind [KINDS] = '{default: 0};
  int stop_cases = 0;
  int landed_stop = 0;

  task automatic run_case(input int channel, input int kind, input int stop_edges, input realtime restart,
                          input realtime phase);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] expected;
    logic [31:0] rdata;
    logic [31:0] next_rdata;
    logic        error;
    logic        next_error;
    int          waits;
    int          edges;
    string       name;

    address = target(channel, kind);
    cases++;
    if (restart > restart_last) stop_cases++;
    old_value = value(channel, kind, 2 * cases);
    written = value(channel, kind, 2 * cases + 1);
    name = $sformatf("ch%0d %s stop after %0d edges, restart at %0.2f ns, phase %0.2f", channel,
                     kind_name(kind), stop_edges, restart, phase);

    set_phase(phase);
    wait_domains_ready();
    write_ok(address, old_value);
    stored[channel][kind] = old_value;

    fork
      transfer(address, 1'b1, written, rdata, error, waits);
      begin
        @(address_taken);
        edges = 0;
        while (edges < stop_edges) begin
          @(posedge clk_smp);
          edges++;
        end
        smp_running = 1'b0;
        if (address_phase + restart > $realtime) begin
          #(address_phase + restart - $realtime);
        end
        smp_running = 1'b1;
      end
    join
    if (error) answered_error++;
    else answered_okay++;
    expected = error ? old_value : written;

    // The next access right after the answer, which may be refused while clearing
    transfer(address, 1'b0, '0, next_rdata, next_error, waits);
    wait (smp_running);
    wait_domains_ready();
    read_settled(address, rdata);
    if (rdata != expected) begin
      if (error && rdata == written) begin
        landed_error++;
        landed_kind[kind]++;
        if (restart > restart_last) landed_stop++;
      end
      else if (!error && rdata == old_value) lost_okay++;
      fail($sformatf("%s: answer %s, then read %h (before %h, written %h)", name, error ? "ERROR" : "OKAY",
                     rdata, old_value, written));
    end
    stored[channel][kind] = rdata;
    if (!next_error && next_rdata != rdata) begin
      wrong_next++;
      fail($sformatf("%s: next access read %h, settled %h", name, next_rdata, rdata));
    end
    read_settled(target(1 - channel, kind), rdata);
    if (rdata != stored[1 - channel][kind]) begin
      other_changed++;
      fail($sformatf("%s: other channel read %h, expected %h", name, rdata, stored[1 - channel][kind]));
    end
  endtask

  // Sweep
  // The stop sweep covers the whole access and restarts long after the
  // time-out. The restart sweep crosses the time-out with the request held
  // at several points of its way.
  int stop_last;
  int restart_stops [$] = '{2, 4, 6, 8, 10, 12, 14};
  realtime restart_first;
  realtime restart_last;
  realtime restart_step;

  initial begin
    if (!$value$plusargs("stop_last=%d", stop_last)) stop_last = 36;
    if (!$value$plusargs("restart_step=%f", restart_step)) restart_step = 0.5;
    restart_first = 255.0;
    restart_last = 345.0;

    #20;
    smp_rst_n = 1'b1;
    acq_rst_n = 1'b1;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    wait_domains_ready();

    // Staged table words and each channel's own values
    for (int channel = 0; channel < 2; channel++) begin
      write_ok(channel_base(channel) + COEF_ENTRY, 32'hC0E0_0000 | 32'(channel));
      for (int word = 0; word < 7; word++) begin
        write_ok(channel_base(channel) + PATTERN_ENTRY + 16'(4 * word), 32'h9A70_0000 | 32'(word * 16 + channel));
      end
      for (int kind = 0; kind < KINDS; kind++) begin
        stored[channel][kind] = value(channel, kind, 1000000 + channel);
        write_ok(target(channel, kind), stored[channel][kind]);
      end
    end

    for (int channel = 0; channel < 2; channel++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int stop_edges = 0; stop_edges <= stop_last; stop_edges++) begin
          run_case(channel, kind, stop_edges, 420.0, 0.25 * (stop_edges % 4));
        end
        foreach (restart_stops[i]) begin
          for (realtime restart = restart_first; restart < restart_last; restart += restart_step) begin
            run_case(channel, kind, restart_stops[i], restart, 0.25 * (i % 4));
          end
        end
      end
    end

    $display("SWEEP cases %0d: OKAY %0d, ERROR %0d", cases, answered_okay, answered_error);
    $display("SWEEP stop sweep %0d cases, ERROR and landed %0d; restart sweep %0d cases, ERROR and landed %0d",
             stop_cases, landed_stop, cases - stop_cases, landed_error - landed_stop);
    $display("SWEEP ERROR and landed %0d, OKAY and lost %0d, wrong next answer %0d, other channel changed %0d",
             landed_error, lost_okay, wrong_next, other_changed);
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("SWEEP %s: ERROR and landed %0d", kind_name(kind), landed_kind[kind]);
    end
    if (errors == 0) begin
      $display("SWEEP PASS");
    end else begin
      $display("SWEEP FAIL %0d", errors);
    end
    $finish;
  end

endmodule
