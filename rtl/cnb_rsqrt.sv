// Reciprocal square root normalizer with a seed table and one Newton step.
module cnb_rsqrt (
  input  logic        clk,            // core clock, free running
  input  logic        clock_enable,   // unit enable, reset included
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [39:0] norm,
  output logic        out_valid,
  output logic [15:0] mantissa,
  output logic [4:0]  shift,
  output logic        zero
);

  localparam int STAGES = 6;
  localparam int ROWS = 16;   // partial product rows, one a bit of row_factor
  localparam logic [17:0] THREE_PLUS_ONE = 18'd196609;

  function automatic int reduced_rows(int rows);
    return rows / 3 * 2 + rows % 3;
  endfunction

  function automatic int rows_at_level(int level);
    int rows;
    rows = ROWS;
    for (int i = 0; i < level; i++) begin
      rows = reduced_rows(rows);
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_at_level(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [STAGES-1:0] valid_pipe;

  logic [38:0] higher;           // some bit above is set
  logic [39:0] leading;          // one-hot leading one
  logic [5:0]  position;
  logic [5:0]  zeros;            // 39 - position
  logic [39:0] norm_1;
  logic [5:0]  position_1;
  logic [5:0]  zeros_1;
  logic        zero_1;

  logic [39:0] normalized;
  logic [5:0]  index;
  logic [15:0] seed;
  logic [15:0] square_table [64];
  logic [15:0] y0_2;
  logic        x_2;
  logic [4:0]  h_2;
  logic        zero_2;

  logic [15:0] row_factor;       // A, then Y0
  logic [17:0] wide_factor;      // Tm, then C
  logic [33:0] tree [LEVELS+1][ROWS];
  logic [33:0] product_sum;      // Tm * A, then Y0 * C, in carry-save form
  logic [33:0] product_carry;
  logic [15:0] y0_3;
  logic        x_3;
  logic [4:0]  h_3;
  logic        zero_3;

  logic [15:0] low_sum;
  logic        carry_14;
  logic        carry_15;
  logic        round_carry;
  logic [17:0] high_sum;
  logic [17:0] high_carry;
  logic [17:0] compress_sum;
  logic [17:0] compress_majority;
  logic [17:0] difference;
  logic [17:0] c;
  logic        second_product;
  logic [4:0]  h_4;
  logic        zero_4;
  logic [4:0]  h_5;
  logic        zero_5;

  logic [33:0] product_y1;
  logic [15:0] y1;
  logic        unit_clk;
  logic        input_clock_enable;
  logic        input_clk;

  // UNIT CLOCK
  cnb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // VALID PIPELINE
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[STAGES-1];

  // STAGE 1: LEADING ONE
  for (genvar i = 0; i < 39; i++) begin : g_higher
    assign higher[i] = |norm[39:i+1];
  end
  assign leading = norm & {1'b1, ~higher};

  always_comb begin
    position = '0;
    zeros = '0;
    for (int i = 0; i < 40; i++) begin
      position = position | ({6{leading[i]}} & 6'(i));
      zeros = zeros | ({6{leading[i]}} & 6'(39 - i));
    end
  end

  // Only this stage is loaded on in_valid. The later stages follow it every cycle and stay quiet while it holds.
  assign input_clock_enable = (clock_enable && in_valid) || reset;

  cnb_clock_gate u_input_clock_gate (
    .clk         (clk),
    .enable      (input_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    norm_1 <= norm;
    position_1 <= position;
    zeros_1 <= zeros;
    zero_1 <= !(|norm);
  end

  // STAGE 2: NORMALIZE, SEED AND A = (Y0 * Y0) >> 16
  assign normalized = norm_1 << zeros_1;
  assign index = {position_1[0], normalized[38:34]};

  cnb_rsqrt_seed u_seed (
    .index(index),
    .seed(seed)
  );

  // The square of the seed depends only on the index, so it is tabulated from the seed table at elaboration and no multiplier is built for it.
  for (genvar i = 0; i < 64; i++) begin : g_square
    logic [15:0] entry;
    logic [31:0] entry_square;

    cnb_rsqrt_seed u_entry (
      .index(6'(i)),
      .seed(entry)
    );

    assign entry_square = entry * entry;
    assign square_table[i] = entry_square[31:16];
  end

  always_ff @(posedge unit_clk) begin
    y0_2 <= seed;
    x_2 <= position_1[0];
    h_2 <= position_1[5:1];
    zero_2 <= zero_1;
  end

  // STAGE 3: TM * A, AND STAGE 5: Y0 * C
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    assign tree[0][i] = {16'b0, wide_factor & {18{row_factor[i]}}} << i;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at_level(level);
    localparam int GROUPS = IN_ROWS / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [33:0] in_a;
      logic [33:0] in_b;
      logic [33:0] in_c;
      logic [33:0] majority;
      assign in_a = tree[level][3*g];
      assign in_b = tree[level][3*g+1];
      assign in_c = tree[level][3*g+2];
      assign majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
      assign tree[level+1][2*g] = in_a ^ in_b ^ in_c;
      assign tree[level+1][2*g+1] = {majority[32:0], 1'b0};
    end
    for (genvar r = 3 * GROUPS; r < IN_ROWS; r++) begin : g_pass
      assign tree[level+1][r-GROUPS] = tree[level][r];
    end
  end

  always_ff @(posedge unit_clk) begin
    product_sum <= tree[LEVELS][0];
    product_carry <= tree[LEVELS][1];
  end

  always_ff @(posedge unit_clk) begin
    y0_3 <= y0_2;
    x_3 <= x_2;
    h_3 <= h_2;
    zero_3 <= zero_2;
  end

  // STAGE 4: C = max(0, 3 - B), B = (Tm * A) >> (15 - x)
  // Every row of the tree is nonnegative, so the carry-save pair adds up to the product without wrapping. Tm * A is below 2^32, so bits 33 and 32 of both words are zero, and the low half only supplies the carry into bit 14 or 15.
  cnb_prefix_add #(
    .WIDTH(16)
  ) u_add_low (
    .a(product_sum[15:0]),
    .b(product_carry[15:0]),
    .carry_in(1'b0),
    .sum(low_sum)
  );

  assign carry_14 = low_sum[14] ^ product_sum[14] ^ product_carry[14];
  assign carry_15 = low_sum[15] ^ product_sum[15] ^ product_carry[15];
  assign round_carry = x_3 ? carry_14 : carry_15;
  assign high_sum = x_3 ? product_sum[31:14] : {1'b0, product_sum[31:15]};
  assign high_carry = x_3 ? product_carry[31:14] : {1'b0, product_carry[31:15]};

  // 3 - B modulo 2^18 is 196609 + ~high_sum + ~high_carry + !round_carry.
  assign compress_sum = ~high_sum ^ ~high_carry ^ THREE_PLUS_ONE;
  assign compress_majority = (~high_sum & ~high_carry) | (~high_sum & THREE_PLUS_ONE) | (~high_carry & THREE_PLUS_ONE);

  cnb_prefix_add #(
    .WIDTH(18)
  ) u_add_difference (
    .a(compress_sum),
    .b({compress_majority[16:0], 1'b0}),
    .carry_in(!round_carry),
    .sum(difference)
  );

  // B lies in [2^14, 2^18) for every nonzero input (Tm >= 2^15, A >= 16512), so 3 - B lies in (-2^16, 180224]. Modulo 2^18 the negative values are exactly those with both top bits set.
  assign c = (difference[17] && difference[16]) ? '0 : difference;

  always_ff @(posedge unit_clk) begin
    h_4 <= h_3;
    zero_4 <= zero_3;
  end

  // MULTIPLIER OPERANDS
  // The operand registers take A and Tm at the end of stage 2 and Y0 and C at the end of stage 4, which is the cycle after Tm * A is in the product registers.
  assign second_product = valid_pipe[2];

  always_ff @(posedge unit_clk) begin
    row_factor <= second_product ? y0_3 : square_table[index];
    wide_factor <= second_product ? c : {2'b0, normalized[39:24]};
  end

  // A norm two cycles behind another would need the operand registers in the cycle the earlier one loads C.
  always @(posedge unit_clk) begin
    if (!reset) begin
      assert (!(in_valid && valid_pipe[1])) else $error("normalizer input two cycles after the previous one");
    end
  end

  always_ff @(posedge unit_clk) begin
    h_5 <= h_4;
    zero_5 <= zero_4;
  end

  // STAGE 6: Y1 = (Y0 * C) >> 18, G = min(Y1, 32767)
  cnb_prefix_add #(
    .WIDTH(34)
  ) u_add_y1 (
    .a(product_sum),
    .b(product_carry),
    .carry_in(1'b0),
    .sum(product_y1)
  );

  assign y1 = product_y1[33:18];

  always_ff @(posedge unit_clk) begin
    mantissa <= y1[15] ? 16'd32767 : y1;
    shift <= h_5;
    zero <= zero_5;
  end

endmodule
