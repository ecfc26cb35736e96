// SEQUENCER VIEW
// Every output of the sequencer, with the read addresses masked by their strobes.
module sequencer_view #(
  parameter bit MUTANT = 1'b0
) (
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

  if (MUTANT) begin : g_mutant
    cnb_sequencer_mutant u_sequencer (.*);
  end else begin : g_original
    cnb_sequencer u_sequencer (.*);
  end

  // OUTPUTS
  // Both stores sample the read bank and address only together with their
  // read strobe, and the macro ignores its address pins while disabled. The
  // formers take the group pattern only into their former registers, which
  // load on a group load, and the basis slot only for the basis former's
  // register. The result word takes the word pattern into its slots and spill
  // register only on a lane load. These fields are therefore compared only
  // when their strobe is high. A former register and the spill register also
  // load in reset, but neither is read before its next load.
  logic [1:0] cov_bank_read;
  logic [7:0] cov_address_read;
  logic [7:0] wgt_address_read;
  logic [2:0] group_pattern_read;
  logic [1:0] basis_group_slot_read;
  logic [1:0] lane_pattern_read;

  assign cov_bank_read = cov_read ? cov_bank : 2'd0;
  assign cov_address_read = cov_read ? cov_address : 8'd0;
  assign wgt_address_read = wgt_read ? wgt_address : 8'd0;
  assign group_pattern_read = cov_group_load || weight_group_load || basis_group_load ? group_pattern : 3'd0;
  assign basis_group_slot_read = basis_group_load ? basis_group_slot : 2'd0;
  assign lane_pattern_read = lane_load ? lane_pattern : 2'd0;

  assign view = {
    cov_release, wgt_release, basis_enable, basis_write, basis_address,
    cov_read, cov_bank_read, cov_address_read, wgt_read, wgt_buffer, wgt_address_read,
    cov_group_load, weight_group_load, basis_group_load, group_pattern_read, basis_group_slot_read,
    lane_valid, lane_x_select, lane_x_group, lane_x_tail, lane_y_select, lane_x_slot, lane_y_slot,
    lane_conj, lane_coef_index, lane_base_select,
    lane_hold_load, lane_update, lane_update_first, lane_update_last, lane_update_scale,
    acc_load, acc_add, round_load, round_rq, rq_shift, norm_valid,
    lane_load, lane_pattern_read, output_push, output_last, coef_load, coef_index, element_load, element_slot,
    pattern_load, pattern_signs, issue_coef_last, issue_norm_last,
    busy, output_outstanding, status_valid_mask, status_zero_flags, status_weak_flags,
    status_iteration_jobs, status_projection_jobs, status_cov_frame_errors,
    status_wgt_frame_errors, status_coef_saturations
  };

  if ($bits({
    cov_release, wgt_release, basis_enable, basis_write, basis_address,
    cov_read, cov_bank_read, cov_address_read, wgt_read, wgt_buffer, wgt_address_read,
    cov_group_load, weight_group_load, basis_group_load, group_pattern_read, basis_group_slot_read,
    lane_valid, lane_x_select, lane_x_group, lane_x_tail, lane_y_select, lane_x_slot, lane_y_slot,
    lane_conj, lane_coef_index, lane_base_select,
    lane_hold_load, lane_update, lane_update_first, lane_update_last, lane_update_scale,
    acc_load, acc_add, round_load, round_rq, rq_shift, norm_valid,
    lane_load, lane_pattern_read, output_push, output_last, coef_load, coef_index, element_load, element_slot,
    pattern_load, pattern_signs, issue_coef_last, issue_norm_last,
    busy, output_outstanding, status_valid_mask, status_zero_flags, status_weak_flags,
    status_iteration_jobs, status_projection_jobs, status_cov_frame_errors,
    status_wgt_frame_errors, status_coef_saturations
  }) != VIEW_WIDTH) begin : g_width_check
    $error("sequencer view is not %0d bits wide", VIEW_WIDTH);
  end

endmodule

// MITER
module beat_reset_miter (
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
  input  logic        scale_zero
);

  logic [194:0] original_view;
  logic [194:0] mutant_view;

  sequencer_view #(.MUTANT(1'b0)) u_original (.*, .view (original_view));
  sequencer_view #(.MUTANT(1'b1)) u_mutant (.*, .view (mutant_view));

  // Both copies start from zeros, and reset is forced in the first cycle only.
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (reset);
    assert (original_view == mutant_view);
  end

endmodule
