// Transposed feed-forward equalizer with sign-sign LMS. Stage 5 multiplies
// each new y by every tap, as radix-4 Booth rows on digits that the
// interpolator has already encoded, compressed to two rows. Stage 6 adds them
// into the partial-sum chain, whose head is z for the symbol MAIN_TAP inputs
// back. The slicer's error sign and the signs of the y values that formed z
// step the adaptable taps by one LSB.

module trg_ffe #(
  parameter int TAPS = 12
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             tap_reset,
  input  logic             main_tap,
  input  logic             adapt,
  input  logic             pre_adapt,
  input  logic             y_valid,
  input  logic [9:0]       y,
  input  logic [14:0]      y_digits,
  input  logic [63:0]      stamp_in,
  input  logic             tap_write,
  input  logic [3:0]       tap_index,
  input  logic [15:0]      tap_value,
  input  logic             err_valid,
  input  logic             err_negative,
  output logic             z_valid,
  output logic [11:0]      z,
  output logic [63:0]      stamp,
  output logic [TAPS*16-1:0] taps
);

  localparam int WIDTH = 30;
  localparam int DIGITS = 5;
  localparam int ROWS = DIGITS + 1;
  localparam logic [WIDTH-1:0] ROUND = WIDTH'(4096);
  localparam logic [15:0] TAP_ONE = 16'h2000;
  localparam int PRE_BLOCK_BITS = 6;

  function automatic int rows_after(int rows, int levels);
    int remaining;
    remaining = rows;
    for (int level = 0; level < levels; level++) begin
      remaining = remaining - remaining / 3;
    end
    return remaining;
  endfunction

  function automatic int tree_levels(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);

  // Three operands go through one carry-save row first, so the adder behind
  // it is a plain two-input carry-lookahead adder.
  function automatic logic [2*WIDTH-1:0] carry_save(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b,
                                                    logic [WIDTH-1:0] c);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [WIDTH-1:0] add3(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b,
                                           logic [WIDTH-1:0] c);
    logic [2*WIDTH-1:0] rows;
    rows = carry_save(a, b, c);
    return rows[WIDTH-1:0] + rows[2*WIDTH-1:WIDTH];
  endfunction

  logic [15:0]      weight [TAPS];
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negate;
  logic [WIDTH-1:0] product_sum [TAPS];
  logic [WIDTH-1:0] product_carry [TAPS];
  logic             product_valid;
  logic [63:0]      product_stamp;
  logic [TAPS-1:0]  signs;
  logic [WIDTH-1:0] chain [1:TAPS-1];
  logic [WIDTH-1:0] head;
  logic [16:0]      head_scaled;
  logic [63:0]      stamp_previous;
  logic [TAPS-1:0]  z_signs;
  logic [TAPS-1:0]  err_signs;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_split
    assign one[digit] = y_digits[3*digit];
    assign two[digit] = y_digits[3*digit+1];
    assign negate[digit] = y_digits[3*digit+2];
  end

  // Stage 5: products of y with every tap
  for (genvar k = 0; k < TAPS; k++) begin : tap
    logic [WIDTH-1:0] rows [ROWS];
    logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

    always_comb begin
      logic [WIDTH-1:0] magnitude;
      for (int digit = 0; digit < DIGITS; digit++) begin
        magnitude = one[digit] ? WIDTH'(signed'(weight[k])) : '0;
        magnitude = two[digit] ? WIDTH'(signed'({weight[k], 1'b0})) : magnitude;
        rows[digit] = (magnitude ^ {WIDTH{negate[digit]}}) << (2 * digit);
        if (digit > 0) begin
          rows[digit][2*digit-2] = negate[digit-1];
        end
      end
      rows[ROWS-1] = WIDTH'(negate[DIGITS-1]) << (2 * DIGITS - 2);
    end

    for (genvar row = 0; row < ROWS; row++) begin : tree_input
      assign tree[0][row] = rows[row];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : reduce
      localparam int IN = rows_after(ROWS, level);
      localparam int GROUPS = IN / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = tree[level][3*group];
        assign b = tree[level][3*group+1];
        assign c = tree[level][3*group+2];
        assign tree[level+1][2*group] = a ^ b ^ c;
        assign tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar row = 3 * GROUPS; row < IN; row++) begin : pass
        assign tree[level+1][row-GROUPS] = tree[level][row];
      end
    end

    always_ff @(posedge clk) begin
      product_sum[k] <= tree[LEVELS][0];
      product_carry[k] <= tree[LEVELS][1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= y_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_stamp <= stamp_in;
    if (y_valid) begin
      signs <= {signs[TAPS-2:0], y[9]};
    end
  end

  // Stage 6: partial-sum chain
  // The rounding constant enters at the tail, so every z carries it once.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 1; k < TAPS; k++) begin
        chain[k] <= '0;
      end
    end else if (product_valid) begin
      for (int k = 1; k < TAPS - 1; k++) begin
        chain[k] <= add3(chain[k+1], product_sum[k], product_carry[k]);
      end
      chain[TAPS-1] <= add3(ROUND, product_sum[TAPS-1], product_carry[TAPS-1]);
    end
  end

  assign head = add3(chain[1], product_sum[0], product_carry[0]);
  assign head_scaled = head[WIDTH-1:13];

  always_ff @(posedge clk) begin
    if (reset) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= product_valid;
    end
  end

  // With the main cursor at tap 1, z belongs to the symbol before this y
  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (head_scaled[16:11] != {6{head_scaled[11]}}) begin
        z <= head_scaled[16] ? 12'h800 : 12'h7FF;
      end else begin
        z <= head_scaled[11:0];
      end
      stamp <= main_tap ? stamp_previous : product_stamp;
      stamp_previous <= product_stamp;
      z_signs <= signs;
    end
  end

  // Sign-sign LMS
  // The main tap and the first post-cursor tap keep software's values, so
  // the Mueller-Muller lock point cannot drift with adaptation.
  always_ff @(posedge clk) begin
    if (z_valid) begin
      err_signs <= z_signs;
    end
  end

  // Each step is a plain increment or decrement, built from prefix
  // reductions so that the update stays a few gates deep.
  for (genvar k = 0; k < TAPS; k++) begin : step_tap
    logic [15:0] raised;
    logic [15:0] lowered;
    logic        lower;
    logic        at_limit;

    always_comb begin
      logic [15:0] below;
      for (int b = 0; b < 16; b++) begin
        below = (16'd1 << b) - 16'd1;
        raised[b] = weight[k][b] ^ (&(weight[k] | ~below));
        lowered[b] = weight[k][b] ^ ~(|(weight[k] & below));
      end
    end

    assign lower = (err_negative == err_signs[k]);

    // The precursor tap steps only inside the aligned block of
    // 2**PRE_BLOCK_BITS values that holds its written value, so that a
    // phase-detector bias cannot walk it, and the lock point with it, past
    // the stamp tolerance.
    if (k == 0) begin : block_limit
      assign at_limit = lower ? ~|weight[k][PRE_BLOCK_BITS-1:0] : &weight[k][PRE_BLOCK_BITS-1:0];
    end else begin : range_limit
      assign at_limit = lower ? (weight[k] == 16'h8000) : (weight[k] == 16'h7FFF);
    end

    always_ff @(posedge clk) begin
      if (tap_reset) begin
        weight[k] <= (k == 1) ? TAP_ONE : 16'h0000;
      end else if (tap_write && tap_index == 4'(k)) begin
        weight[k] <= tap_value;
      end else if (err_valid && adaptable(k) && !tap_write && !at_limit) begin
        weight[k] <= lower ? lowered : raised;
      end
    end
  end

  function automatic logic adaptable(int k);
    if (k == int'(main_tap) || k == int'(main_tap) + 1) begin
      return 1'b0;
    end
    if (k < int'(main_tap)) begin
      return adapt & pre_adapt;
    end
    return adapt;
  endfunction

  for (genvar k = 0; k < TAPS; k++) begin : tap_out
    assign taps[16*k +: 16] = weight[k];
  end

endmodule
