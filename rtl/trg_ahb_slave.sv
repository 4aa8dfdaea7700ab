// AHB-Lite slave on hclk. Global registers answer with no wait state, and
// channel accesses cross to clk_smp by a toggle handshake with HREADYOUT low
// until the answer returns or 64 hclk cycles pass. The channel's clear is
// raised a few cycles before the time-out, and an answer that still comes in
// before the time-out is taken. The address phase is
// qualified by hresetn itself, so an access in the first cycle after reset
// is captured, held in DECIDE until our own reset tree has released, and then
// served. Every AHB output comes straight from a register.

module trg_ahb_slave #(
  parameter int CHANNELS = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     hresetn,
  input  logic                     smp_reset,
  input  logic                     acq_reset,

  // AHB-Lite
  input  logic                     hsel,
  input  logic [15:0]              haddr,
  input  logic [1:0]               htrans,
  input  logic                     hwrite,
  input  logic [2:0]               hsize,
  input  logic                     hready,
  input  logic [31:0]              hwdata,
  output logic [31:0]              hrdata,
  output logic                     hreadyout,
  output logic                     hresp,

  // Handshake to the channels
  output logic [CHANNELS-1:0]      req_toggle,
  output logic [CHANNELS-1:0]      clear_request,
  output logic [11:0]              req_address,
  output logic                     req_write,
  output logic [31:0]              req_wdata,
  input  logic [CHANNELS-1:0]      ack_toggle,
  input  logic [CHANNELS-1:0]      clear_ack,
  input  logic [CHANNELS-1:0][31:0] ans_rdata,
  input  logic [CHANNELS-1:0]      ans_error
);

  typedef enum logic [1:0] {
    BUS_IDLE   = 2'd0,
    BUS_DECIDE = 2'd1,
    BUS_WAIT   = 2'd2,
    BUS_ERROR  = 2'd3
  } bus_state_t;

  bus_state_t          state;
  logic                transfer;
  logic                transfer_good;
  logic                transfer_global;
  logic [31:0]         global_rdata;
  logic                zero_wait;

  logic [15:0]         access_address;
  logic                access_write;
  logic [2:0]          access_size;
  logic                access_good;
  logic                access_global;
  logic                access_channel;
  logic                access_select;
  logic [5:0]          timer;
  logic                timer_done;
  logic                clear_start;
  logic                abandoned;
  logic [31:0]         access_global_rdata;

  logic [CHANNELS-1:0] link_ready;
  logic [CHANNELS-1:0] link_after_reset;
  logic [CHANNELS-1:0] link_smp_cause;
  logic [CHANNELS-1:0] link_answered;
  logic [CHANNELS-1:0] start;
  logic [CHANNELS-1:0] abandon;
  logic [31:0]         domain_status;

  // Address phase
  // hresetn is released synchronously by the fabric, so it may qualify the capture directly.
  assign transfer = hsel & hready & htrans[1] & hresetn;

  // The clk_smp reset status lasts until every handshake that it cleared has
  // seen the reset end, so a short pulse is still reported.
  always_comb begin
    domain_status = '0;
    domain_status[0] = smp_reset | (|(link_smp_cause & ~link_ready));
    domain_status[1] = acq_reset;
    domain_status[2] = ~link_ready[0];
    domain_status[3] = ~link_ready[1];
  end

  function automatic logic is_good(input logic [15:0] address, input logic [2:0] size);
    return (size == 3'b010) && (address[1:0] == 2'b00) && (address[15:14] != 2'b11);
  endfunction

  function automatic logic is_global(input logic [15:0] address);
    return (address[15:14] == 2'b00) && (address[13:3] == '0);
  endfunction

  assign transfer_good = is_good(haddr, hsize);
  assign transfer_global = is_global(haddr);
  assign global_rdata = haddr[2] ? domain_status : trg_pkg::GLOBAL_ID;
  assign zero_wait = transfer & transfer_good & transfer_global & ~reset;

  // Captured access
  always_ff @(posedge clk) begin
    if (transfer) begin
      access_address <= haddr;
      access_write <= hwrite;
      access_size <= hsize;
    end
  end

  assign access_good = is_good(access_address, access_size);
  assign access_global = is_global(access_address);
  assign access_channel = (access_address[15:14] == 2'b01) || (access_address[15:14] == 2'b10);
  assign access_select = access_address[15];
  assign access_global_rdata = access_address[2] ? domain_status : trg_pkg::GLOBAL_ID;
  assign timer_done = (timer == 6'(trg_pkg::AHB_TIMEOUT_CYCLES - 1));
  assign clear_start = (timer == 6'(trg_pkg::AHB_TIMEOUT_CYCLES - 1 - trg_pkg::AHB_CLEAR_LEAD));
  assign abandoned = (timer > 6'(trg_pkg::AHB_TIMEOUT_CYCLES - 1 - trg_pkg::AHB_CLEAR_LEAD));

  // Channel handshakes
  for (genvar c = 0; c < CHANNELS; c++) begin : g_link
    assign start[c] = (state == BUS_DECIDE) && !reset && access_good && access_channel
                      && (access_select == c) && link_ready[c];
    assign abandon[c] = (state == BUS_WAIT) && (access_select == c) && clear_start
                        && !link_answered[c];

    trg_handshake_source u_link (
      .clk           (clk),
      .reset         (reset),
      .smp_reset     (smp_reset),
      .start         (start[c]),
      .abandon       (abandon[c]),
      .ack_toggle    (ack_toggle[c]),
      .clear_ack     (clear_ack[c]),
      .req_toggle    (req_toggle[c]),
      .clear_request (clear_request[c]),
      .ready         (link_ready[c]),
      .after_reset   (link_after_reset[c]),
      .smp_cause     (link_smp_cause[c]),
      .answered      (link_answered[c])
    );
  end

  // Request fields, held until the next access
  always_ff @(posedge clk) begin
    if (|start) begin
      req_address <= access_address[13:2];
      req_write <= access_write;
      req_wdata <= hwdata;
    end
  end

  // Data phase
  // hresetn low ends any access at once. While only our tree is still in
  // reset, an access captured after hresetn rose is kept in DECIDE.
  always_ff @(posedge clk) begin
    if (!hresetn || (reset && !transfer && state != BUS_DECIDE)) begin
      state <= BUS_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      timer <= '0;
    end else begin
      case (state)
        BUS_IDLE: begin
          hresp <= 1'b0;
          timer <= '0;
          if (zero_wait) begin
            hreadyout <= 1'b1;
            hrdata <= global_rdata;
          end else if (transfer) begin
            state <= BUS_DECIDE;
            hreadyout <= 1'b0;
          end else begin
            hreadyout <= 1'b1;
          end
        end

        // Wait for our reset to end, then answer a global or bad access or
        // start the handshake. A channel that is still clearing after our own
        // reset is waited for, up to the time-out.
        BUS_DECIDE: begin
          if (!reset) begin
            timer <= timer + 6'd1;
            if (!access_good || !(access_global || access_channel)) begin
              state <= BUS_ERROR;
              hresp <= 1'b1;
            end else if (access_global) begin
              state <= BUS_IDLE;
              hreadyout <= 1'b1;
              hrdata <= access_global_rdata;
            end else if (link_ready[access_select]) begin
              state <= BUS_WAIT;
            end else if (!link_after_reset[access_select] || timer_done) begin
              state <= BUS_ERROR;
              hresp <= 1'b1;
            end
          end
        end

        // Handshake in flight
        // Once the clear is out, only a clk_smp reset ends the access before
        // the time-out, because that reset can clear the acknowledge.
        BUS_WAIT: begin
          timer <= timer + 6'd1;
          if (!link_ready[access_select] && (!abandoned || link_smp_cause[access_select])) begin
            state <= BUS_ERROR;
            hresp <= 1'b1;
          end else if (link_answered[access_select]) begin
            hrdata <= ans_rdata[access_select];
            if (ans_error[access_select]) begin
              state <= BUS_ERROR;
              hresp <= 1'b1;
            end else begin
              state <= BUS_IDLE;
              hreadyout <= 1'b1;
            end
          end else if (timer_done) begin
            state <= BUS_ERROR;
            hresp <= 1'b1;
          end
        end

        // Second cycle of the ERROR response
        default: begin
          state <= BUS_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
