// Sum of the lanes' complex products, registered at edge 6.
module cnb_lane_sum #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic [LANES*33-1:0]   product_re,
  input  logic [LANES*33-1:0]   product_im,
  output logic signed [34:0]    sum_re,
  output logic signed [34:0]    sum_im
);

  logic [34:0] term_re [3];
  logic [34:0] term_im [3];
  logic [34:0] save_re;
  logic [34:0] save_im;
  logic [34:0] carry_re;
  logic [34:0] carry_im;
  logic [34:0] total_re;
  logic [34:0] total_im;

  if (LANES != 3) begin : g_lanes_check
    $error("cnb_lane_sum adds three lanes only");
  end

  // Three terms are compressed to two by one carry-save row, so only one carry
  // chain remains before the register.
  for (genvar i = 0; i < 3; i++) begin : g_term
    assign term_re[i] = {{2{product_re[33*i+32]}}, product_re[33*i +: 33]};
    assign term_im[i] = {{2{product_im[33*i+32]}}, product_im[33*i +: 33]};
  end

  cnb_compress_3to2 #(.WIDTH(35)) u_compress_re (
    .a     (term_re[0]),
    .b     (term_re[1]),
    .c     (term_re[2]),
    .save  (save_re),
    .carry (carry_re)
  );

  cnb_compress_3to2 #(.WIDTH(35)) u_compress_im (
    .a     (term_im[0]),
    .b     (term_im[1]),
    .c     (term_im[2]),
    .save  (save_im),
    .carry (carry_im)
  );

  cnb_prefix_add #(.WIDTH(35)) u_add_re (
    .a        (save_re),
    .b        (carry_re),
    .carry_in (1'b0),
    .sum      (total_re)
  );

  cnb_prefix_add #(.WIDTH(35)) u_add_im (
    .a        (save_im),
    .b        (carry_im),
    .carry_in (1'b0),
    .sum      (total_im)
  );

  always_ff @(posedge clk) begin
    sum_re <= total_re;
    sum_im <= total_im;
  end

endmodule
