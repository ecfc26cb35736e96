// NORM LEAD AT THE NORMALIZER RESULT
// The sequencer drives the rounding stage and its mutated copy, and the
// normalizer takes the core clock and its unit enable, all as cnb connects
// them. Every other input is free. Wherever the normalizer has a result out
// of reset, both copies must hold the same norm lead. The controls leave out
// the lemmas. One enables the normalizer on busy alone, so the reset no
// longer clears its valid pipeline.
module norm_lead_read_check (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [2:0]         cfg_dims,
  input  logic [3:0]         cfg_iterations,
  input  logic [4:0]         cfg_rq_shift,
  input  logic [31:0]        cfg_residual_min,
  input  logic               cov_frame_done,
  input  logic               cov_frame_error,
  input  logic               wgt_frame_done,
  input  logic               wgt_done_buffer,
  input  logic               wgt_frame_error,
  input  logic               beat_taken,
  input  logic signed [39:0] acc_re,
  input  logic signed [39:0] acc_im
);

  logic       busy;
  logic       round_load;
  logic       round_rq;
  logic [4:0] rq_shift;
  logic       norm_valid;
  logic       coef_saturated;
  logic [5:0] norm_lead;
  logic [5:0] mutant_lead;
  logic       normalizer_clock_enable;
  logic       scale_valid;
  logic       scale_zero;

  cnb_sequencer u_sequencer (
    .clk                     (clk),
    .reset                   (reset),
    .cfg_dims                (cfg_dims),
    .cfg_iterations          (cfg_iterations),
    .cfg_rq_shift            (cfg_rq_shift),
    .cfg_residual_min        (cfg_residual_min),
    .cov_frame_done          (cov_frame_done),
    .cov_frame_error         (cov_frame_error),
    .wgt_frame_done          (wgt_frame_done),
    .wgt_done_buffer         (wgt_done_buffer),
    .wgt_frame_error         (wgt_frame_error),
    .cov_release             (),
    .wgt_release             (),
    .beat_taken              (beat_taken),
    .basis_enable            (),
    .basis_write             (),
    .basis_address           (),
    .cov_read                (),
    .cov_bank                (),
    .cov_address             (),
    .wgt_read                (),
    .wgt_buffer              (),
    .wgt_address             (),
    .cov_group_load          (),
    .weight_group_load       (),
    .basis_group_load        (),
    .group_pattern           (),
    .basis_group_slot        (),
    .lane_valid              (),
    .lane_x_select           (),
    .lane_x_group            (),
    .lane_x_tail             (),
    .lane_y_select           (),
    .lane_x_slot             (),
    .lane_y_slot             (),
    .lane_conj               (),
    .lane_coef_index         (),
    .lane_base_select        (),
    .lane_hold_load          (),
    .lane_update             (),
    .lane_update_first       (),
    .lane_update_last        (),
    .lane_update_scale       (),
    .acc_load                (),
    .acc_add                 (),
    .round_load              (round_load),
    .round_rq                (round_rq),
    .rq_shift                (rq_shift),
    .norm_valid              (norm_valid),
    .coef_saturated          (coef_saturated),
    .norm_lead               (norm_lead),
    .scale_valid             (scale_valid),
    .scale_zero              (scale_zero),
    .lane_load               (),
    .lane_pattern            (),
    .output_push             (),
    .output_last             (),
    .coef_load               (),
    .coef_index              (),
    .element_load            (),
    .element_slot            (),
    .pattern_load            (),
    .pattern_signs           (),
    .issue_coef_last         (),
    .issue_norm_last         (),
    .busy                    (busy),
    .output_outstanding      (),
    .status_valid_mask       (),
    .status_zero_flags       (),
    .status_weak_flags       (),
    .status_iteration_jobs   (),
    .status_projection_jobs  (),
    .status_cov_frame_errors (),
    .status_wgt_frame_errors (),
    .status_coef_saturations ()
  );

  cnb_coef_round u_coef_round (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .load        (round_load),
    .rq          (round_rq),
    .rq_shift    (rq_shift),
    .norm        (norm_valid),
    .acc_re      (acc_re),
    .acc_im      (acc_im),
    .value       (),
    .saturated   (coef_saturated),
    .norm_lead   (norm_lead)
  );

  cnb_coef_round_mutant u_mutant (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .load        (round_load),
    .rq          (round_rq),
    .rq_shift    (rq_shift),
    .norm        (norm_valid),
    .acc_re      (acc_re),
    .acc_im      (acc_im),
    .value       (),
    .saturated   (),
    .norm_lead   (mutant_lead)
  );

`ifdef GATE_WITHOUT_RESET
  assign normalizer_clock_enable = busy;
`else
  assign normalizer_clock_enable = busy || reset;
`endif

  cnb_rsqrt u_rsqrt (
    .clk          (clk),
    .clock_enable (normalizer_clock_enable),
    .reset        (reset),
    .test_enable  (scan_en),
    .in_valid     (norm_valid),
    .norm         (acc_re),
    .out_valid    (scale_valid),
    .mantissa     (),
    .shift        (),
    .zero         (scale_zero)
  );

  // LEMMAS
  // One norm is in flight at a time, from the issue register through the
  // operation pipeline to the normalizer, and only while the sequencer waits
  // for it, so the normalizer's unit gate passes every edge and its latency is
  // exactly 6 edges. The mutant's bit 2 toggles on every edge after the load,
  // so the two copies differ at even stages and agree at odd ones.
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] GS_NORM_WAIT = 4'd8;
  localparam logic [1:0] KIND_NORM = 2'd2;

  logic [14:0] in_flight;               // issue register, stages 0 to 7, normalizer stages 0 to 5
  logic [5:0]  normalizer_valid;

  assign normalizer_valid = u_rsqrt.valid_pipe;
  assign in_flight[0] = u_sequencer.issue_norm_last;

  for (genvar stage = 0; stage < 8; stage++) begin : g_stage
    assign in_flight[1 + stage] = u_sequencer.u_op_pipeline.valid[stage]
      && u_sequencer.u_op_pipeline.acc_last[stage]
      && u_sequencer.u_op_pipeline.acc_kind[2*stage +: 2] == KIND_NORM;
  end

  assign in_flight[14:9] = normalizer_valid;

  // PROPERTY
  // Registers start from any value. The reset is held for the first two core
  // edges, since the gate's latch only takes it in the low phase between them.
  logic [1:0] core_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (core_edges != 2'd2) core_edges <= core_edges + 2'd1;
  end

  always_comb begin
    if (core_edges != 2'd2) assume (reset);
`ifndef CONTROL
    if (core_edges == 2'd2 && !reset) begin
      assert ($countones(in_flight) <= 1);
      if (in_flight != 15'd0) assert (u_sequencer.state == GS_NORM_WAIT);
      if (u_sequencer.state != IDLE) assert (busy);
      for (int stage = 0; stage < 6; stage++) begin
        if (normalizer_valid[stage]) assert ((norm_lead ^ mutant_lead) == (stage % 2 == 0 ? 6'd4 : 6'd0));
      end
    end
`endif
    if (core_edges == 2'd2 && !reset && scale_valid) assert (norm_lead == mutant_lead);
  end

endmodule

// SEQUENCER
// Every output of one sequencer, with no field masked.
module norm_lead_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic [2:0]   cfg_dims,
  input  logic [3:0]   cfg_iterations,
  input  logic [4:0]   cfg_rq_shift,
  input  logic [31:0]  cfg_residual_min,
  input  logic         cov_frame_done,
  input  logic         cov_frame_error,
  input  logic         wgt_frame_done,
  input  logic         wgt_done_buffer,
  input  logic         wgt_frame_error,
  input  logic         beat_taken,
  input  logic         coef_saturated,
  input  logic [5:0]   norm_lead,
  input  logic [3:0]   coef_lead,
  input  logic         scale_valid,
  input  logic         scale_zero,
  output logic [194:0] view
);

  localparam int VIEW_WIDTH = 195;

  logic         cov_release;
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
  logic         cov_group_load;
  logic         weight_group_load;
  logic         basis_group_load;
  logic [2:0]   group_pattern;
  logic [1:0]   basis_group_slot;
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
  logic         acc_load;
  logic         acc_add;
  logic         round_load;
  logic         round_rq;
  logic [4:0]   rq_shift;
  logic         norm_valid;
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
  logic         issue_coef_last;
  logic         issue_norm_last;
  logic         busy;
  logic         output_outstanding;
  logic [3:0]   status_valid_mask;
  logic [3:0]   status_zero_flags;
  logic [3:0]   status_weak_flags;
  logic [15:0]  status_iteration_jobs;
  logic [15:0]  status_projection_jobs;
  logic [15:0]  status_cov_frame_errors;
  logic [15:0]  status_wgt_frame_errors;
  logic [15:0]  status_coef_saturations;

  cnb_sequencer u_sequencer (.*);

  assign view = {
    cov_release, wgt_release, basis_enable, basis_write, basis_address,
    cov_read, cov_bank, cov_address, wgt_read, wgt_buffer, wgt_address,
    cov_group_load, weight_group_load, basis_group_load, group_pattern, basis_group_slot,
    lane_valid, lane_x_select, lane_x_group, lane_x_tail, lane_y_select, lane_x_slot, lane_y_slot,
    lane_conj, lane_coef_index, lane_base_select,
    lane_hold_load, lane_update, lane_update_first, lane_update_last, lane_update_scale,
    acc_load, acc_add, round_load, round_rq, rq_shift, norm_valid,
    lane_load, lane_pattern, output_push, output_last, coef_load, coef_index, element_load, element_slot,
    pattern_load, pattern_signs, issue_coef_last, issue_norm_last,
    busy, output_outstanding, status_valid_mask, status_zero_flags, status_weak_flags,
    status_iteration_jobs, status_projection_jobs, status_cov_frame_errors,
    status_wgt_frame_errors, status_coef_saturations
  };

  if ($bits({
    cov_release, wgt_release, basis_enable, basis_write, basis_address,
    cov_read, cov_bank, cov_address, wgt_read, wgt_buffer, wgt_address,
    cov_group_load, weight_group_load, basis_group_load, group_pattern, basis_group_slot,
    lane_valid, lane_x_select, lane_x_group, lane_x_tail, lane_y_select, lane_x_slot, lane_y_slot,
    lane_conj, lane_coef_index, lane_base_select,
    lane_hold_load, lane_update, lane_update_first, lane_update_last, lane_update_scale,
    acc_load, acc_add, round_load, round_rq, rq_shift, norm_valid,
    lane_load, lane_pattern, output_push, output_last, coef_load, coef_index, element_load, element_slot,
    pattern_load, pattern_signs, issue_coef_last, issue_norm_last,
    busy, output_outstanding, status_valid_mask, status_zero_flags, status_weak_flags,
    status_iteration_jobs, status_projection_jobs, status_cov_frame_errors,
    status_wgt_frame_errors, status_coef_saturations
  }) != VIEW_WIDTH) begin : g_width_check
    $error("sequencer view is not %0d bits wide", VIEW_WIDTH);
  end

endmodule

// SEQUENCER MITER
// Two sequencers share every input, except that the second one takes a free
// norm lead in every cycle without a normalizer result or in reset. Their
// outputs must agree in every cycle. The control gives it a free norm lead in
// every cycle and fixes the job to one dimension, which keeps the search for
// its counterexample short.
module norm_lead_sequencer_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  cfg_dims,
  input  logic [3:0]  cfg_iterations,
  input  logic [4:0]  cfg_rq_shift,
  input  logic [31:0] cfg_residual_min,
  input  logic        cov_frame_done,
  input  logic        cov_frame_error,
  input  logic        wgt_frame_done,
  input  logic        wgt_done_buffer,
  input  logic        wgt_frame_error,
  input  logic        beat_taken,
  input  logic        coef_saturated,
  input  logic [5:0]  norm_lead,
  input  logic [3:0]  coef_lead,
  input  logic        scale_valid,
  input  logic        scale_zero,
  input  logic [5:0]  free_lead
);

  logic         unread;
  logic [5:0]   masked_lead;
  logic [194:0] original_view;
  logic [194:0] masked_view;

  assign unread = reset || !scale_valid;

`ifdef CONTROL
  assign masked_lead = free_lead;
`else
  assign masked_lead = unread ? free_lead : norm_lead;
`endif

  norm_lead_sequencer u_original (.*, .view (original_view));

  norm_lead_sequencer u_masked (.*, .norm_lead (masked_lead), .view (masked_view));

  // Both copies start from zeros, and reset is forced in the first cycle only.
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (reset);
`ifdef CONTROL
    assume (cfg_dims == 3'd1 && cfg_iterations == 4'd1 && !wgt_frame_done && !beat_taken);
`endif
    assert (original_view == masked_view);
  end

endmodule
