// One multiply lane with operand select, complex product, update sum and rounding.
module cnb_lane (
  input  logic               clk,             // core clock, free running
  input  logic               clock_enable,    // lane enable, reset included
  input  logic               reset,
  input  logic               test_enable,     // scan_en

  // OPERATION AT STAGE 2
  input  logic               valid,
  input  logic [4:0]         x_select,        // one-hot, X_* below
  input  logic [4:0]         y_select,        // one-hot, Y_* below, none for zero
  input  logic               conj,
  input  logic [1:0]         coef_index,
  input  logic [1:0]         base_select,     // 0 zero, 1 weight, 2 basis
  input  logic               hold_load,
  input  logic               update,          // operation of an update group
  input  logic               update_first,
  input  logic               update_last,
  input  logic               update_scale,

  // ELEMENTS OF THIS LANE
  input  logic [31:0]        x_stored,        // former register or held element of x's path
  input  logic [31:0]        cov_bypass,      // read captures
  input  logic [31:0]        weight_bypass,
  input  logic [31:0]        basis_bypass,
  input  logic [31:0]        weight_group,    // former registers
  input  logic [31:0]        basis_group,
  input  logic [31:0]        basis_y_tail,    // held element, zero past lane 0

  // BROADCASTS
  input  logic               coef_load,       // registered here at edge 9
  input  logic [1:0]         coef_load_index,
  input  logic [31:0]        coef_value,
  input  logic               scale_load,
  input  logic [15:0]        scale_mantissa,
  input  logic [4:0]         scale_shift,

  // RESULTS
  output logic signed [32:0] product_re,      // edge 5
  output logic signed [32:0] product_im,
  output logic [31:0]        result           // edge 7, Q in the high half
);

  localparam int X_STORED = 0;
  localparam int X_COV_BYPASS = 1;
  localparam int X_WEIGHT_BYPASS = 2;
  localparam int X_BASIS_BYPASS = 3;
  localparam int X_HOLD = 4;
  localparam int Y_BASIS_GROUP = 0;
  localparam int Y_BASIS_TAIL = 1;
  localparam int Y_BASIS_BYPASS = 2;
  localparam int Y_COEF = 3;
  localparam int Y_SCALE = 4;
  localparam logic [1:0] BASE_WEIGHT = 2'd1;
  localparam logic [1:0] BASE_BASIS = 2'd2;

  logic [31:0]        hold;
  logic [31:0]        coefficients [4];
  logic [15:0]        mantissa;
  logic [4:0]         shift;

  logic [31:0]        x_next;
  logic [31:0]        y_next;
  logic [31:0]        base_next;
  logic [31:0]        x;
  logic [31:0]        y;
  logic               conj_operand;

  // The stage numbers in these names are those of the four-lane pipeline, one below the
  // stage each register now holds, and are kept because the gate tables name them.
  logic [31:0]        base_stage2;
  logic [31:0]        base_stage3;
  logic [31:0]        base_stage4;
  logic [3:0]         valid_stage;            // stages 3 to 6
  logic [2:0]         first_stage;            // stages 3 to 5
  logic [3:0]         last_stage;             // stages 3 to 6
  logic [2:0]         scale_stage;            // stages 3 to 5
  logic [4:0]         round_stage2;
  logic [4:0]         round_stage3;
  logic [4:0]         round_stage4;
  logic [4:0]         round_stage5;

  logic signed [34:0] base_term_re;
  logic signed [34:0] base_term_im;
  logic signed [34:0] start_re;
  logic signed [34:0] start_im;
  logic signed [34:0] addend_re;
  logic signed [34:0] addend_im;
  logic signed [34:0] sum_next_re;
  logic signed [34:0] sum_next_im;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic [15:0]        rounded_re;
  logic [15:0]        rounded_im;

  logic               lane_clk;
  logic               scale_clock_enable;
  logic               hold_clock_enable;
  logic               operand_clock_enable;
  logic               sum_clock_enable;
  logic               result_clock_enable;
  logic               scale_clk;
  logic               hold_clk;
  logic               operand_clk;
  logic               sum_clk;
  logic               result_clk;

  // LANE CLOCK
  // Every group gate below takes the free clock and the lane enable in its own enable, so that
  // no register has two gates in series on its clock path.
  cnb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // BROADCAST REGISTERS
  for (genvar k = 0; k < 4; k++) begin : g_coef
    logic        coef_clock_enable;
    logic        coef_clk;
    logic [31:0] coefficient;

    assign coef_clock_enable = (clock_enable && coef_load && coef_load_index == k) || reset;

    cnb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (coef_clock_enable),
      .test_enable (test_enable),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coefficient <= coef_value;
    end

    assign coefficients[k] = coefficient;
  end

  assign scale_clock_enable = (clock_enable && scale_load) || reset;

  cnb_clock_gate u_scale_clock_gate (
    .clk         (clk),
    .enable      (scale_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    mantissa <= scale_mantissa;
    shift <= scale_shift;
  end

  // OPERAND SELECT
  // The selects are one-hot from registers, so the read captures pass one AND-OR level here.
  assign x_next = ({32{x_select[X_STORED]}} & x_stored)
                | ({32{x_select[X_COV_BYPASS]}} & cov_bypass)
                | ({32{x_select[X_WEIGHT_BYPASS]}} & weight_bypass)
                | ({32{x_select[X_BASIS_BYPASS]}} & basis_bypass)
                | ({32{x_select[X_HOLD]}} & hold);

  assign y_next = ({32{y_select[Y_BASIS_GROUP]}} & basis_group)
                | ({32{y_select[Y_BASIS_TAIL]}} & basis_y_tail)
                | ({32{y_select[Y_BASIS_BYPASS]}} & basis_bypass)
                | ({32{y_select[Y_COEF]}} & coefficients[coef_index])
                | ({32{y_select[Y_SCALE]}} & {16'd0, mantissa});

  always_comb begin
    case (base_select)
      BASE_WEIGHT: base_next = weight_group;
      BASE_BASIS: base_next = basis_group;
      default: base_next = 32'd0;
    endcase
  end

  // OPERAND REGISTERS, EDGE 3
  assign hold_clock_enable = (clock_enable && valid && hold_load) || reset;

  cnb_clock_gate u_hold_clock_gate (
    .clk         (clk),
    .enable      (hold_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= basis_group;
  end

  assign operand_clock_enable = (clock_enable && valid) || reset;

  cnb_clock_gate u_operand_clock_gate (
    .clk         (clk),
    .enable      (operand_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x <= x_next;
    y <= y_next;
    conj_operand <= conj;
    base_stage2 <= base_next;
    round_stage2 <= update_scale ? shift : 5'd15;
  end

  // CONTROL PIPELINE
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      valid_stage <= 4'd0;
      first_stage <= 3'd0;
      last_stage <= 4'd0;
      scale_stage <= 3'd0;
    end else begin
      valid_stage <= {valid_stage[2:0], valid && update};
      first_stage <= {first_stage[1:0], update_first};
      last_stage <= {last_stage[2:0], update_last};
      scale_stage <= {scale_stage[1:0], update_scale};
    end
  end

  always_ff @(posedge lane_clk) begin
    base_stage3 <= base_stage2;
    base_stage4 <= base_stage3;
    round_stage3 <= round_stage2;
    round_stage4 <= round_stage3;
    round_stage5 <= round_stage4;
  end

  // COMPLEX PRODUCT, EDGES 4 AND 5
  cnb_cmul u_cmul (
    .clk    (lane_clk),
    .enable (1'b1),
    .x_re   (x[15:0]),
    .x_im   (x[31:16]),
    .y_re   (y[15:0]),
    .y_im   (y[31:16]),
    .conj   (conj_operand),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  // UPDATE SUM, EDGE 6
  assign base_term_re = {{4{base_stage4[15]}}, base_stage4[15:0], 15'd0};
  assign base_term_im = {{4{base_stage4[31]}}, base_stage4[31:16], 15'd0};
  assign start_re = first_stage[2] ? base_term_re : sum_re;
  assign start_im = first_stage[2] ? base_term_im : sum_im;

  // Scaling adds the product to a zero base, every other update subtracts it.
  assign addend_re = scale_stage[2] ? {{2{product_re[32]}}, product_re} : ~{{2{product_re[32]}}, product_re};
  assign addend_im = scale_stage[2] ? {{2{product_im[32]}}, product_im} : ~{{2{product_im[32]}}, product_im};

  cnb_prefix_add #(.WIDTH(35)) u_update_add_re (
    .a        (start_re),
    .b        (addend_re),
    .carry_in (!scale_stage[2]),
    .sum      (sum_next_re)
  );

  cnb_prefix_add #(.WIDTH(35)) u_update_add_im (
    .a        (start_im),
    .b        (addend_im),
    .carry_in (!scale_stage[2]),
    .sum      (sum_next_im)
  );

  assign sum_clock_enable = (clock_enable && valid_stage[2]) || reset;

  cnb_clock_gate u_sum_clock_gate (
    .clk         (clk),
    .enable      (sum_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= sum_next_re;
    sum_im <= sum_next_im;
  end

  // ROUND AND SATURATE, EDGE 7
  cnb_round_sat #(.WIDTH(35)) u_round_re (
    .value     (sum_re),
    .shift     (round_stage5),
    .result    (rounded_re),
    .saturated ()
  );

  cnb_round_sat #(.WIDTH(35)) u_round_im (
    .value     (sum_im),
    .shift     (round_stage5),
    .result    (rounded_im),
    .saturated ()
  );

  assign result_clock_enable = (clock_enable && valid_stage[3] && last_stage[3]) || reset;

  cnb_clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (result_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {rounded_im, rounded_re};
  end

endmodule
