// Gulbene-CNB interference nulling beamformer, top level.
module cnb #(
  parameter int LANES = 3
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // COVARIANCE STREAM
  input  logic [127:0] cov_tdata,
  input  logic         cov_tvalid,
  input  logic         cov_tlast,
  output logic         cov_tready,

  // WEIGHT STREAM
  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  output logic         wgt_tready,

  // OUTPUT STREAM
  output logic [127:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,

  // REGISTER RING
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  input  logic [5:0]   ring_in_node,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_irq,

  // TEST
  // Scan mode and the chain inputs are connected when the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // The beat and word formers turn words of four elements into groups of three and back.
  if (LANES != 3) begin : g_lanes_check
    $error("cnb supports LANES = 3 only");
  end

  // OUTPUT FIFO DEPTH
  // Four beats cover the credit round trip at four valid vectors.
  localparam int OUTPUT_DEPTH = 4;

  // RESETS
  logic core_reset;
  logic ring_reset;

  cnb_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  cnb_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // SIGNALS
  logic         busy;
  logic         output_outstanding;
  logic         lane_clock_enable;
  logic         output_clock_enable;

  logic [2:0]   cfg_dims;
  logic [3:0]   cfg_iterations;
  logic [4:0]   cfg_rq_shift;
  logic [31:0]  cfg_residual_min;
  logic [3:0]   status_valid_mask;
  logic [3:0]   status_zero_flags;
  logic [3:0]   status_weak_flags;
  logic [15:0]  status_iteration_jobs;
  logic [15:0]  status_projection_jobs;
  logic [15:0]  status_cov_frame_errors;
  logic [15:0]  status_wgt_frame_errors;
  logic [15:0]  status_coef_saturations;

  logic         reg_write;
  logic         reg_read;
  logic [7:0]   reg_address;
  logic [31:0]  reg_write_data;
  logic [31:0]  reg_read_data;

  logic         cov_write;
  logic [1:0]   cov_write_bank;
  logic [7:0]   cov_write_address;
  logic [127:0] cov_write_data;
  logic         cov_frame_done;
  logic         cov_frame_error;
  logic         cov_release;
  logic         wgt_write;
  logic         wgt_write_buffer;
  logic [7:0]   wgt_write_address;
  logic [127:0] wgt_write_data;
  logic         wgt_frame_done;
  logic         wgt_done_buffer;
  logic         wgt_frame_error;
  logic [1:0]   wgt_release;

  logic         basis_enable;
  logic         basis_write;
  logic [7:0]   basis_address;
  logic         cov_read;
  logic [1:0]   cov_bank;
  logic [7:0]   cov_address;
  logic         wgt_read;
  logic         wgt_buffer;
  logic [7:0]   wgt_address;
  logic [127:0] cov_read_data;
  logic [127:0] wgt_read_data;
  logic [127:0] basis_read_data;
  logic         cov_read_new;
  logic         wgt_read_new;
  logic         basis_read_new;
  logic [1:0]   basis_read_slot;

  logic         cov_group_load;
  logic         weight_group_load;
  logic         basis_group_load;
  logic [2:0]   group_pattern;
  logic [1:0]   basis_group_slot;
  logic [95:0]  cov_group;
  logic [31:0]  cov_tail;
  logic [95:0]  weight_group;
  logic [31:0]  weight_tail;
  logic [95:0]  basis_group;
  logic [127:0] basis_tail;
  logic [95:0]  x_stored;
  logic [95:0]  basis_y_tail;

  logic         lane_valid;
  logic [4:0]   lane_x_select;
  logic [2:0]   lane_x_group;
  logic [2:0]   lane_x_tail;
  logic [4:0]   lane_y_select;
  logic [1:0]   lane_x_slot;
  logic [1:0]   lane_y_slot;
  logic         lane_conj;
  logic [1:0]   lane_coef_index;
  logic [1:0]   lane_base_select;
  logic         lane_hold_load;
  logic         lane_update;
  logic         lane_update_first;
  logic         lane_update_last;
  logic         lane_update_scale;

  logic [LANES*33-1:0] product_re;
  logic [LANES*33-1:0] product_im;
  logic [LANES*32-1:0] lane_results;
  logic signed [34:0]  lane_sum_re;
  logic signed [34:0]  lane_sum_im;
  logic                acc_load;
  logic                acc_add;
  logic signed [39:0]  acc_re;
  logic signed [39:0]  acc_im;

  logic         round_load;
  logic         round_rq;
  logic [4:0]   rq_shift;
  logic         norm_valid;
  logic [31:0]  coef_value;
  logic         coef_saturated;
  logic [14:0]  coef_magnitude;
  logic [3:0]   coef_lead;
  logic [5:0]   norm_lead;
  logic         scale_valid;
  logic [15:0]  scale_mantissa;
  logic [4:0]   scale_shift;
  logic         scale_zero;

  logic         lane_load;
  logic [1:0]   lane_pattern;
  logic         output_push;
  logic         output_last;
  logic         coef_load;
  logic [1:0]   coef_index;
  logic         element_load;
  logic [1:0]   element_slot;
  logic         pattern_load;
  logic [3:0]   pattern_signs;
  logic [127:0] beat;
  logic         beat_valid;
  logic         beat_last;
  logic         beat_taken;
  logic         issue_coef_last;
  logic         issue_norm_last;

  // CLOCK GATE ENABLES
  // Every enable includes the reset, so gated flops see edges during reset.
  // The output stage keeps its clock until the last issued beat has left,
  // which can be long after the job ends under back-pressure.
  assign lane_clock_enable = busy || core_reset;
  assign output_clock_enable = busy || output_outstanding || core_reset;

  // REGISTER RING
  cnb_ring_node u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_node   (ring_in_node),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  cnb_regs #(.LANES(LANES)) u_regs (
    .ring_clk                (ring_clk),
    .ring_reset              (ring_reset),
    .core_clk                (core_clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .reg_write               (reg_write),
    .reg_read                (reg_read),
    .reg_address             (reg_address),
    .reg_write_data          (reg_write_data),
    .reg_read_data           (reg_read_data),
    .ring_out_irq            (ring_out_irq),
    .cfg_dims                (cfg_dims),
    .cfg_iterations          (cfg_iterations),
    .cfg_rq_shift            (cfg_rq_shift),
    .cfg_residual_min        (cfg_residual_min),
    .status_valid_mask       (status_valid_mask),
    .status_zero_flags       (status_zero_flags),
    .status_weak_flags       (status_weak_flags),
    .status_busy             (busy),
    .status_iteration_jobs   (status_iteration_jobs),
    .status_projection_jobs  (status_projection_jobs),
    .status_cov_frame_errors (status_cov_frame_errors),
    .status_wgt_frame_errors (status_wgt_frame_errors),
    .status_coef_saturations (status_coef_saturations)
  );

  // STREAM INPUT
  cnb_stream_in u_stream_in (
    .clk               (core_clk),
    .reset             (core_reset),
    .cov_tdata         (cov_tdata),
    .cov_tvalid        (cov_tvalid),
    .cov_tlast         (cov_tlast),
    .cov_tready        (cov_tready),
    .wgt_tdata         (wgt_tdata),
    .wgt_tvalid        (wgt_tvalid),
    .wgt_tlast         (wgt_tlast),
    .wgt_tready        (wgt_tready),
    .cov_write         (cov_write),
    .cov_write_bank    (cov_write_bank),
    .cov_write_address (cov_write_address),
    .cov_write_data    (cov_write_data),
    .cov_frame_done    (cov_frame_done),
    .cov_frame_error   (cov_frame_error),
    .cov_release       (cov_release),
    .wgt_write         (wgt_write),
    .wgt_write_buffer  (wgt_write_buffer),
    .wgt_write_address (wgt_write_address),
    .wgt_write_data    (wgt_write_data),
    .wgt_frame_done    (wgt_frame_done),
    .wgt_done_buffer   (wgt_done_buffer),
    .wgt_frame_error   (wgt_frame_error),
    .wgt_release       (wgt_release)
  );

  // MEMORIES
  cnb_cov_store u_cov_store (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .write         (cov_write),
    .write_bank    (cov_write_bank),
    .write_address (cov_write_address),
    .write_data    (cov_write_data),
    .read          (cov_read),
    .read_bank     (cov_bank),
    .read_address  (cov_address),
    .read_data     (cov_read_data),
    .read_new      (cov_read_new)
  );

  cnb_weight_store u_weight_store (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .write         (wgt_write),
    .write_buffer  (wgt_write_buffer),
    .write_address (wgt_write_address),
    .write_data    (wgt_write_data),
    .read          (wgt_read),
    .read_buffer   (wgt_buffer),
    .read_address  (wgt_address),
    .read_data     (wgt_read_data),
    .read_new      (wgt_read_new)
  );

  cnb_basis_store u_basis_store (
    .clk         (core_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .enable      (basis_enable),
    .write       (basis_write),
    .address     (basis_address),
    .write_data  (beat),
    .read_data   (basis_read_data),
    .read_new    (basis_read_new),
    .read_slot   (basis_read_slot)
  );

  // BEAT FORMERS
  // The lanes take the bypass of group 20 from the read captures themselves. Through the
  // formers' ports it would pass a feedthrough buffer of the kept hierarchy on a path that sets
  // the clock.
  cnb_beat_former #(.SLOTS(1)) u_cov_former (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .word          (cov_read_data),
    .word_new      (cov_read_new),
    .word_slot     (2'd0),
    .group_load    (cov_group_load),
    .group_pattern (group_pattern),
    .group_slot    (2'd0),
    .group         (cov_group),
    .bypass        (),
    .tail          (cov_tail)
  );

  cnb_beat_former #(.SLOTS(1)) u_weight_former (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .word          (wgt_read_data),
    .word_new      (wgt_read_new),
    .word_slot     (2'd0),
    .group_load    (weight_group_load),
    .group_pattern (group_pattern),
    .group_slot    (2'd0),
    .group         (weight_group),
    .bypass        (),
    .tail          (weight_tail)
  );

  cnb_beat_former #(.SLOTS(4)) u_basis_former (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .word          (basis_read_data),
    .word_new      (basis_read_new),
    .word_slot     (basis_read_slot),
    .group_load    (basis_group_load),
    .group_pattern (group_pattern),
    .group_slot    (basis_group_slot),
    .group         (basis_group),
    .bypass        (),
    .tail          (basis_tail)
  );

  // STORED ELEMENTS OF X
  // The former register of x's path, or for group 21 its held element in lane 0 and zeros in
  // lanes 1 and 2. The selects sit on register outputs, away from the read captures.
  assign x_stored = ({96{lane_x_group[0]}} & cov_group)
                  | ({96{lane_x_group[1]}} & weight_group)
                  | ({96{lane_x_group[2]}} & basis_group)
                  | {64'd0, ({32{lane_x_tail[0]}} & cov_tail)
                          | ({32{lane_x_tail[1]}} & weight_tail)
                          | ({32{lane_x_tail[2]}} & basis_tail[32*lane_x_slot +: 32])};
  assign basis_y_tail = {64'd0, basis_tail[32*lane_y_slot +: 32]};

  // SEQUENCER
  cnb_sequencer #(.OUTPUT_DEPTH(OUTPUT_DEPTH)) u_sequencer (
    .clk                     (core_clk),
    .reset                   (core_reset),
    .cfg_dims                (cfg_dims),
    .cfg_iterations          (cfg_iterations),
    .cfg_rq_shift            (cfg_rq_shift),
    .cfg_residual_min        (cfg_residual_min),
    .cov_frame_done          (cov_frame_done),
    .cov_frame_error         (cov_frame_error),
    .wgt_frame_done          (wgt_frame_done),
    .wgt_done_buffer         (wgt_done_buffer),
    .wgt_frame_error         (wgt_frame_error),
    .cov_release             (cov_release),
    .wgt_release             (wgt_release),
    .beat_taken              (beat_taken),
    .basis_enable            (basis_enable),
    .basis_write             (basis_write),
    .basis_address           (basis_address),
    .cov_read                (cov_read),
    .cov_bank                (cov_bank),
    .cov_address             (cov_address),
    .wgt_read                (wgt_read),
    .wgt_buffer              (wgt_buffer),
    .wgt_address             (wgt_address),
    .cov_group_load          (cov_group_load),
    .weight_group_load       (weight_group_load),
    .basis_group_load        (basis_group_load),
    .group_pattern           (group_pattern),
    .basis_group_slot        (basis_group_slot),
    .lane_valid              (lane_valid),
    .lane_x_select           (lane_x_select),
    .lane_x_group            (lane_x_group),
    .lane_x_tail             (lane_x_tail),
    .lane_y_select           (lane_y_select),
    .lane_x_slot             (lane_x_slot),
    .lane_y_slot             (lane_y_slot),
    .lane_conj               (lane_conj),
    .lane_coef_index         (lane_coef_index),
    .lane_base_select        (lane_base_select),
    .lane_hold_load          (lane_hold_load),
    .lane_update             (lane_update),
    .lane_update_first       (lane_update_first),
    .lane_update_last        (lane_update_last),
    .lane_update_scale       (lane_update_scale),
    .acc_load                (acc_load),
    .acc_add                 (acc_add),
    .round_load              (round_load),
    .round_rq                (round_rq),
    .rq_shift                (rq_shift),
    .norm_valid              (norm_valid),
    .coef_saturated          (coef_saturated),
    .norm_lead               (norm_lead),
    .coef_lead               (coef_lead),
    .scale_valid             (scale_valid),
    .scale_zero              (scale_zero),
    .lane_load               (lane_load),
    .lane_pattern            (lane_pattern),
    .output_push             (output_push),
    .output_last             (output_last),
    .coef_load               (coef_load),
    .coef_index              (coef_index),
    .element_load            (element_load),
    .element_slot            (element_slot),
    .pattern_load            (pattern_load),
    .pattern_signs           (pattern_signs),
    .issue_coef_last         (issue_coef_last),
    .issue_norm_last         (issue_norm_last),
    .busy                    (busy),
    .output_outstanding      (output_outstanding),
    .status_valid_mask       (status_valid_mask),
    .status_zero_flags       (status_zero_flags),
    .status_weak_flags       (status_weak_flags),
    .status_iteration_jobs   (status_iteration_jobs),
    .status_projection_jobs  (status_projection_jobs),
    .status_cov_frame_errors (status_cov_frame_errors),
    .status_wgt_frame_errors (status_wgt_frame_errors),
    .status_coef_saturations (status_coef_saturations)
  );

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    cnb_lane u_lane (
      .clk             (core_clk),
      .clock_enable    (lane_clock_enable),
      .reset           (core_reset),
      .test_enable     (scan_en),
      .valid           (lane_valid),
      .x_select        (lane_x_select),
      .y_select        (lane_y_select),
      .conj            (lane_conj),
      .coef_index      (lane_coef_index),
      .base_select     (lane_base_select),
      .hold_load       (lane_hold_load),
      .update          (lane_update),
      .update_first    (lane_update_first),
      .update_last     (lane_update_last),
      .update_scale    (lane_update_scale),
      .x_stored        (x_stored[32*i +: 32]),
      .cov_bypass      (cov_read_data[32*i +: 32]),
      .weight_bypass   (wgt_read_data[32*i +: 32]),
      .basis_bypass    (basis_read_data[32*i +: 32]),
      .weight_group    (weight_group[32*i +: 32]),
      .basis_group     (basis_group[32*i +: 32]),
      .basis_y_tail    (basis_y_tail[32*i +: 32]),
      .coef_load       (coef_load),
      .coef_load_index (coef_index),
      .coef_value      (coef_value),
      .scale_load      (scale_valid),
      .scale_mantissa  (scale_mantissa),
      .scale_shift     (scale_shift),
      .product_re      (product_re[33*i +: 33]),
      .product_im      (product_im[33*i +: 33]),
      .result          (lane_results[32*i +: 32])
    );
  end

  // LANE SUM AND ACCUMULATOR
  cnb_lane_sum #(.LANES(LANES)) u_lane_sum (
    .clk        (core_clk),
    .product_re (product_re),
    .product_im (product_im),
    .sum_re     (lane_sum_re),
    .sum_im     (lane_sum_im)
  );

  cnb_accumulator u_accumulator (
    .clk    (core_clk),
    .reset  (core_reset),
    .load   (acc_load),
    .add    (acc_add),
    .in_re  (lane_sum_re),
    .in_im  (lane_sum_im),
    .acc_re (acc_re),
    .acc_im (acc_im)
  );

  // COEFFICIENT ROUNDING
  // Leading one of the OR of the coefficient's magnitudes, a negative part taken as -x - 1.
  assign coef_magnitude = (coef_value[14:0] ^ {15{coef_value[15]}}) | (coef_value[30:16] ^ {15{coef_value[31]}});

  always_comb begin
    coef_lead = 4'd0;
    for (int i = 1; i < 15; i++) begin
      if (coef_magnitude[i]) begin
        coef_lead = 4'(i);
      end
    end
  end

  cnb_coef_round u_coef_round (
    .clk          (core_clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .load         (round_load),
    .rq           (round_rq),
    .rq_shift     (rq_shift),
    .norm         (norm_valid),
    .acc_re       (acc_re),
    .acc_im       (acc_im),
    .value        (coef_value),
    .saturated    (coef_saturated),
    .norm_lead    (norm_lead)
  );

  // NORMALIZER
  cnb_rsqrt u_rsqrt (
    .clk          (core_clk),
    .clock_enable (lane_clock_enable),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .in_valid     (norm_valid),
    .norm         (acc_re),
    .out_valid    (scale_valid),
    .mantissa     (scale_mantissa),
    .shift        (scale_shift),
    .zero         (scale_zero)
  );

  // RESULT WORD
  cnb_result_beat #(.LANES(LANES)) u_result_beat (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .lane_load     (lane_load),
    .lane_pattern  (lane_pattern),
    .lane_results  (lane_results),
    .element_load  (element_load),
    .element_slot  (element_slot),
    .element       (coef_value),
    .pattern_load  (pattern_load),
    .pattern_signs (pattern_signs),
    .push          (output_push),
    .push_last     (output_last),
    .beat          (beat),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last)
  );

  // STREAM OUTPUT
  cnb_stream_out #(.DEPTH(OUTPUT_DEPTH)) u_stream_out (
    .clk          (core_clk),
    .clock_enable (output_clock_enable),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat),
    .beat_last    (beat_last),
    .beat_taken   (beat_taken),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid),
    .out_tlast    (out_tlast),
    .out_tready   (out_tready)
  );

  // Scan chains are stitched in the flow.
  assign scan_out = 17'd0;

  // TURNAROUND CHECKS
  // Both bounds count edges from the one on which the memory samples the address of the first
  // read of the formed vector's last word (the weight vector in a projection, v_j in
  // Gram-Schmidt, the normed vector) to the one that registers the result at the lanes.
  logic       coef_open;
  logic [4:0] coef_age;
  logic       scale_open;
  logic [4:0] scale_age;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      coef_open <= 1'b0;
      coef_age <= 5'd0;
    end else if (issue_coef_last) begin
      coef_open <= 1'b1;
      coef_age <= 5'd0;
    end else if (coef_open) begin
      coef_open <= !coef_load;
      coef_age <= coef_age + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      scale_open <= 1'b0;
      scale_age <= 5'd0;
    end else if (issue_norm_last) begin
      scale_open <= 1'b1;
      scale_age <= 5'd0;
    end else if (scale_open) begin
      scale_open <= !scale_valid;
      scale_age <= scale_age + 5'd1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!coef_load || (coef_open && coef_age + 5'd1 <= 5'd9))
        else $error("coefficient turnaround above 9 cycles");
      assert (!coef_open || coef_age + 5'd1 <= 5'd9)
        else $error("coefficient not at the lanes 9 cycles after the read of its last word");
      assert (!scale_valid || (scale_open && scale_age + 5'd1 <= 5'd14))
        else $error("normalizer turnaround above 14 cycles");
      assert (!scale_open || scale_age + 5'd1 <= 5'd14)
        else $error("scale not at the lanes 14 cycles after the read of the last word");
    end
  end

endmodule
