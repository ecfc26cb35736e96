// Job sequencer with the loops, issue register, basis masks and status counters.
module cnb_sequencer (
  input  logic        clk,
  input  logic        reset,

  // CONFIGURATION
  input  logic [2:0]  cfg_dims,
  input  logic [3:0]  cfg_iterations,
  input  logic [4:0]  cfg_rq_shift,
  // RESIDUAL_MIN has six bits, the register reads the rest as 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_residual_min,
  /* verilator lint_on UNUSEDSIGNAL */

  // STREAMS
  input  logic        cov_frame_done,
  input  logic        cov_frame_error,
  input  logic        wgt_frame_done,
  input  logic        wgt_done_buffer,
  input  logic        wgt_frame_error,
  output logic        cov_release,
  output logic [1:0]  wgt_release,
  input  logic        beat_taken,

  // MEMORY ISSUE
  output logic        basis_enable,
  output logic        basis_write,
  output logic [7:0]  basis_address,
  output logic        cov_read,
  output logic [1:0]  cov_bank,
  output logic [7:0]  cov_address,
  output logic        wgt_read,
  output logic        wgt_buffer,
  output logic [7:0]  wgt_address,

  // FORMERS, STAGE 1
  output logic        cov_group_load,
  output logic        weight_group_load,
  output logic        basis_group_load,
  output logic [2:0]  group_pattern,
  output logic [1:0]  basis_group_slot,

  // LANES, STAGE 2
  output logic        lane_valid,
  output logic [4:0]  lane_x_select,
  output logic [2:0]  lane_x_group,
  output logic [2:0]  lane_x_tail,
  output logic [4:0]  lane_y_select,
  output logic [1:0]  lane_x_slot,
  output logic [1:0]  lane_y_slot,
  output logic        lane_conj,
  output logic [1:0]  lane_coef_index,
  output logic [1:0]  lane_base_select,
  output logic        lane_hold_load,
  output logic        lane_update,
  output logic        lane_update_first,
  output logic        lane_update_last,
  output logic        lane_update_scale,

  // ACCUMULATOR AND ROUNDING
  output logic        acc_load,
  output logic        acc_add,
  output logic        round_load,
  output logic        round_rq,
  output logic [4:0]  rq_shift,
  output logic        norm_valid,
  input  logic        coef_saturated,
  input  logic [5:0]  norm_lead,
  input  logic [3:0]  coef_lead,        // leading one of the loading coefficient's magnitudes

  // NORMALIZER RESULT
  input  logic        scale_valid,
  input  logic        scale_zero,

  // RESULT WORD AND BROADCAST
  output logic        lane_load,
  output logic [1:0]  lane_pattern,
  output logic        output_push,
  output logic        output_last,
  output logic        coef_load,
  output logic [1:0]  coef_index,
  output logic        element_load,
  output logic [1:0]  element_slot,
  output logic        pattern_load,
  output logic [3:0]  pattern_signs,

  // TURNAROUND TRACKING, FIRST READ OF THE FORMED VECTOR'S LAST WORD IN THE ISSUE REGISTER
  output logic        issue_coef_last,
  output logic        issue_norm_last,

  // STATUS
  output logic        busy,
  output logic        output_outstanding,
  output logic [3:0]  status_valid_mask,
  output logic [3:0]  status_zero_flags,
  output logic [3:0]  status_weak_flags,
  output logic [15:0] status_iteration_jobs,
  output logic [15:0] status_projection_jobs,
  output logic [15:0] status_cov_frame_errors,
  output logic [15:0] status_wgt_frame_errors,
  output logic [15:0] status_coef_saturations
);

  // Depth of the output FIFO, set by the top level.
  parameter int OUTPUT_DEPTH = 4;

  // One count above the depth is kept so that the credit check sees an overflow.
  localparam int CREDIT_WIDTH = $clog2(OUTPUT_DEPTH + 2);

  // STATES
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] PROJ_COEF = 4'd1;
  localparam logic [3:0] PROJ_UPDATE = 4'd2;
  localparam logic [3:0] PROJ_DRAIN = 4'd3;
  localparam logic [3:0] ITER_START = 4'd4;
  localparam logic [3:0] ITER_PATTERN = 4'd5;
  localparam logic [3:0] ITER_RQ = 4'd6;
  localparam logic [3:0] GS_NORM = 4'd7;
  localparam logic [3:0] GS_NORM_WAIT = 4'd8;
  localparam logic [3:0] GS_SCALE = 4'd9;
  localparam logic [3:0] GS_COEF = 4'd10;
  localparam logic [3:0] GS_UPDATE = 4'd11;
  localparam logic [3:0] GS_NEXT = 4'd12;
  localparam logic [3:0] ITER_END = 4'd13;

  // OPERAND SELECTS
  localparam logic [1:0] X_COV = 2'd0;
  localparam logic [1:0] X_WEIGHT = 2'd1;
  localparam logic [1:0] X_BASIS = 2'd2;
  localparam logic [1:0] X_HOLD = 2'd3;
  localparam logic [1:0] Y_BASIS = 2'd0;
  localparam logic [1:0] Y_COEF = 2'd1;
  localparam logic [1:0] Y_SCALE = 2'd2;
  localparam logic [1:0] Y_ZERO = 2'd3;
  localparam logic [1:0] BASE_ZERO = 2'd0;
  localparam logic [1:0] BASE_WEIGHT = 2'd1;
  localparam logic [1:0] BASE_BASIS = 2'd2;
  localparam logic [1:0] ROUTE_GROUP = 2'd0;
  localparam logic [1:0] ROUTE_BYPASS = 2'd1;
  localparam logic [1:0] ROUTE_TAIL = 2'd2;
  localparam logic [1:0] KIND_COEF = 2'd0;
  localparam logic [1:0] KIND_RQ = 2'd1;
  localparam logic [1:0] KIND_NORM = 2'd2;

  // GROUPS
  localparam logic [4:0] GROUP_BYPASS = 5'd20;
  localparam logic [4:0] GROUP_LAST = 5'd21;
  localparam logic [2:0] PATTERN_LAST = 3'd4;

  // Coefficient k is at the lanes 10 edges after its last operation enters the
  // issue register and an operation loads its operands 4 edges after it enters,
  // so an operation that reads the coefficient may enter 7 edges after.
  localparam logic [2:0] COEF_WAIT = 3'd6;

  // A first norm below 4096 leaves too few significant bits for a direction.
  localparam logic [5:0] NORM_FLOOR_LEAD = 6'd12;

  // Grades of the residual test (specification, "Iteration", step 3f).
  localparam logic [5:0] GRADE_UNIT = 6'd30;
  localparam logic [5:0] ROUNDING_GRADE = 6'd29;

  function automatic logic [5:0] least(input logic [5:0] a, input logic [5:0] b);
    least = a < b ? a : b;
  endfunction

  // Span grade of a slot less twice its coefficient's lead, plus 27, at most 30.
  function automatic logic [5:0] leak_grade(input logic [4:0] span, input logic [3:0] lead);
    logic [6:0] sum;
    sum = {2'b0, span} + 7'd27 - {2'b0, lead, 1'b0};
    leak_grade = sum[6] ? 6'd0 : least(sum[5:0], GRADE_UNIT);
  endfunction

  // 52 less twice the coefficient's lead, at most 30.
  function automatic logic [5:0] gain_grade(input logic [3:0] lead);
    gain_grade = lead < 4'd11 ? GRADE_UNIT : 6'd52 - {1'b0, lead, 1'b0};
  endfunction

  // base + lead - 30, between 0 and 30.
  function automatic logic [4:0] residual_grade(input logic [5:0] base, input logic [5:0] lead);
    logic [6:0] sum;
    sum = {1'b0, base} + {1'b0, lead};
    residual_grade = sum < 7'd30 ? 5'd0 : sum > 7'd60 ? 5'd30 : 5'(sum - 7'd30);
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] mask);
    casez (mask)
      4'b???1: lowest = 2'd0;
      4'b??10: lowest = 2'd1;
      4'b?100: lowest = 2'd2;
      default: lowest = 2'd3;
    endcase
  endfunction

  function automatic logic [15:0] lfsr_step(input logic [15:0] value);
    lfsr_step = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // JOB STATE
  logic [3:0]  state;
  logic        job_buffer;
  logic [2:0]  dims;
  logic [3:0]  last_iteration;
  logic [3:0]  iteration;
  logic [3:0]  beam;
  logic [4:0]  group;                   // counts words in the pattern loop
  logic [5:0]  row;
  logic [1:0]  vector;                  // k in projection and R Q, i in Gram-Schmidt
  logic [1:0]  target;                  // j in Gram-Schmidt
  logic        second_pass;
  logic        hold_phase;
  logic        base_done;
  logic        weak_pending;
  logic [5:0]  residual_min;            // least sum of bound and residual lead
  logic [5:0]  first_lead;              // leading one of the first norm
  logic [5:0]  span_bound;              // least grade of the target's span errors
  logic [5:0]  skew_bound;              // least grade of the target's skews
  logic [5:0]  second_lead;             // leading one of the residual's norm
  logic [19:0] span_grades;             // grade 5k+4:5k of each valid slot of the half being formed
  logic [19:0] skew_grades;
  logic [5:0]  skew_least;              // rounding grade and the skew grades of the earlier valid slots
  logic [5:0]  leak;                    // grades of the loading coefficient
  logic [5:0]  gain;
  logic [4:0]  first_span;              // grades of the target if it is valid
  logic [4:0]  residual_span;
  logic [4:0]  residual_skew;
  logic [6:0]  lead_sum;

  // BASIS HALVES
  logic        current;
  logic        next_half;
  logic [7:0]  start_mask;              // bit 4h+k
  logic [7:0]  valid_mask;
  logic        projection_half;
  logic [3:0]  projection_mask;
  logic [3:0]  zero_work;
  logic [3:0]  weak_work;

  logic [11:0] coef_wait;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [15:0] lfsr;

  // LOOP HELPERS
  logic [3:0]  above_vector;
  logic [3:0]  projection_above;
  logic [1:0]  projection_first;
  logic [1:0]  projection_next;
  logic        projection_last;
  logic        projection_first_vector;
  logic [3:0]  orthogonal_mask;         // valid vectors below j in the next half
  logic [3:0]  orthogonal_above;
  logic [1:0]  orthogonal_first;
  logic [1:0]  orthogonal_next;
  logic        orthogonal_last;
  logic        vector_last_dim;
  logic        target_last_dim;
  logic        vector_coef_ready;
  logic        final_iteration;
  logic [15:0] lfsr_1;
  logic [15:0] lfsr_2;
  logic [15:0] lfsr_3;
  logic [15:0] lfsr_4;

  // GROUP HELPERS
  logic [1:0]  group_phase;             // group mod 4
  logic [4:0]  word_position;           // word of the group's first element
  logic [3:0]  read_word;
  logic [3:0]  done_word;               // word that the group completes
  logic        group_first;
  logic        group_bypass;
  logic        group_last;
  logic        group_completes;
  logic        former_read;             // the group reads a word, update loops
  logic        loop_read;               // the group reads a word, single-vector loops
  logic [1:0]  loop_route;
  logic [2:0]  former_pattern;
  logic [4:0]  group_next;

  // PROPOSED OPERATION
  logic        op_valid;
  logic        op_lane;
  logic        op_basis_read;
  logic        op_pattern;
  logic [7:0]  op_basis_address;
  logic        op_cov_read;
  logic        op_wgt_read;
  logic [1:0]  op_x_select;
  logic [1:0]  op_x_route;
  logic [1:0]  op_y_select;
  logic [1:0]  op_y_route;
  logic        op_y_other;              // y from the vector, x from the target
  logic        op_bypass;               // the next operation must follow at once
  logic        op_conj;
  logic [1:0]  op_base_select;
  logic        op_hold_load;
  logic        op_update;
  logic        op_update_first;
  logic        op_update_last;
  logic        op_update_scale;
  logic        op_acc_enable;
  logic        op_acc_first;
  logic        op_acc_last;
  logic [1:0]  op_acc_kind;
  logic [1:0]  op_dest_index;
  logic        op_result_write;
  logic [7:0]  op_result_address;
  logic        op_output_push;
  logic        op_output_last;
  logic        op_take_credit;
  logic        port_free;
  logic        accept;
  logic        pop;

  // ISSUE REGISTER
  logic        issue_valid;
  logic [1:0]  issue_x_select;
  logic [1:0]  issue_x_route;
  logic [1:0]  issue_y_select;
  logic [1:0]  issue_y_route;
  logic [2:0]  issue_group_pattern;
  logic [1:0]  issue_basis_slot;
  logic [1:0]  issue_y_slot;
  logic [1:0]  issue_word_pattern;
  logic        issue_bypass;
  logic        issue_conj;
  logic [1:0]  issue_coef_index;
  logic [1:0]  issue_base_select;
  logic        issue_hold_load;
  logic        issue_update;
  logic        issue_update_first;
  logic        issue_update_last;
  logic        issue_update_scale;
  logic        issue_acc_enable;
  logic        issue_acc_first;
  logic        issue_acc_last;
  logic [1:0]  issue_acc_kind;
  logic [1:0]  issue_dest_index;
  logic        issue_result_write;
  logic [7:0]  issue_result_address;
  logic        issue_output_push;
  logic        issue_output_last;

  // PIPELINE FEEDBACK
  logic        update_write_due;
  logic [7:0]  update_write_address;
  logic        rq_write_due;
  logic [7:0]  rq_write_address;
  logic        write_due;
  logic        write_due_next;
  logic        write_pending;
  logic        pipeline_empty;

  logic        head_valid;
  logic        head_iteration;
  logic        head_buffer;
  logic        iteration_done;
  logic        projection_done;

  // JOB QUEUE
  cnb_job_queue u_job_queue (
    .clk               (clk),
    .reset             (reset),
    .iteration_ready   (cov_frame_done),
    .projection_ready  (wgt_frame_done),
    .projection_buffer (wgt_done_buffer),
    .pop               (pop),
    .head_valid        (head_valid),
    .head_iteration    (head_iteration),
    .head_buffer       (head_buffer)
  );

  assign pop = state == IDLE && head_valid;

  // LOOP HELPERS
  assign next_half = !current;
  assign above_vector = 4'b1110 << vector;

  assign projection_above = projection_mask & above_vector;
  assign projection_first = lowest(projection_mask);
  assign projection_next = lowest(projection_above);
  assign projection_last = projection_above == 4'd0;
  assign projection_first_vector = vector == projection_first;

  assign orthogonal_mask = valid_mask[4*next_half +: 4] & ((4'd1 << target) - 4'd1);
  assign orthogonal_above = orthogonal_mask & above_vector;
  assign orthogonal_first = lowest(orthogonal_mask);
  assign orthogonal_next = lowest(orthogonal_above);
  assign orthogonal_last = orthogonal_above == 4'd0;

  assign vector_last_dim = {1'b0, vector} == dims - 3'd1;
  assign target_last_dim = {1'b0, target} == dims - 3'd1;
  assign vector_coef_ready = coef_wait[3*vector +: 3] == 3'd0;
  assign final_iteration = iteration == last_iteration;
  assign lead_sum = {1'b0, least(span_bound, skew_bound)} + {1'b0, norm_lead};

  assign leak = leak_grade(span_grades[5*coef_index +: 5], coef_lead);
  assign gain = gain_grade(coef_lead);
  assign first_span = 5'(least(first_lead, GRADE_UNIT));
  assign residual_span = residual_grade(span_bound, second_lead);
  assign residual_skew = residual_grade(skew_bound, second_lead);

  always_comb begin
    skew_least = ROUNDING_GRADE;
    for (int i = 0; i < 4; i++) begin
      if (orthogonal_mask[i]) skew_least = least(skew_least, {1'b0, skew_grades[5*i +: 5]});
    end
  end

  assign lfsr_1 = lfsr_step(lfsr);
  assign lfsr_2 = lfsr_step(lfsr_1);
  assign lfsr_3 = lfsr_step(lfsr_2);
  assign lfsr_4 = lfsr_step(lfsr_3);
  assign pattern_signs = {lfsr_4[0], lfsr_3[0], lfsr_2[0], lfsr_1[0]};

  // GROUP HELPERS
  // Group g starts at element 3g, at word position g mod 4 of word 3(g div 4) + g mod 4 when
  // g mod 4 < 3. Groups 4m + 3 and 21 read no word in the update loops. The single-vector loops
  // read word 15 with group 21 and none with group 20, which takes word 15 from its capture.
  assign group_phase = group[1:0];
  assign word_position = {group[4:2], 1'b0} + {2'd0, group[4:2]} + {3'd0, group[1:0]};
  assign group_first = group == 5'd0;
  assign group_bypass = group == GROUP_BYPASS;
  assign group_last = group == GROUP_LAST;
  assign read_word = group_last ? 4'd15 : word_position[3:0];
  assign done_word = 4'(word_position - 5'd1);
  assign group_completes = group_phase != 2'd0;
  assign former_read = group_phase != 2'd3 && !group_last;
  assign loop_read = (group_phase != 2'd3 && !group_bypass) || group_last;
  assign loop_route = group_bypass ? ROUTE_BYPASS : group_last ? ROUTE_TAIL : ROUTE_GROUP;
  assign former_pattern = group_last ? PATTERN_LAST : {1'b0, group_phase};
  assign group_next = group_last ? 5'd0 : group + 5'd1;

  // OPERATION PROPOSAL
  always_comb begin
    op_valid = 1'b0;
    op_lane = 1'b0;
    op_basis_read = 1'b0;
    op_pattern = 1'b0;
    op_basis_address = 8'd0;
    op_cov_read = 1'b0;
    op_wgt_read = 1'b0;
    op_x_select = X_BASIS;
    op_x_route = ROUTE_GROUP;
    op_y_select = Y_ZERO;
    op_y_route = ROUTE_GROUP;
    op_y_other = 1'b0;
    op_bypass = 1'b0;
    op_conj = 1'b0;
    op_base_select = BASE_ZERO;
    op_hold_load = 1'b0;
    op_update = 1'b0;
    op_update_first = 1'b0;
    op_update_last = 1'b0;
    op_update_scale = 1'b0;
    op_acc_enable = 1'b0;
    op_acc_first = group_first;
    op_acc_last = group_last;
    op_acc_kind = KIND_COEF;
    op_dest_index = vector;
    op_result_write = 1'b0;
    op_result_address = {1'b0, next_half, target, done_word};
    op_output_push = 1'b0;
    op_output_last = 1'b0;
    op_take_credit = 1'b0;

    case (state)
      PROJ_COEF: begin
        op_valid = 1'b1;
        op_lane = 1'b1;
        op_bypass = group_bypass;
        op_basis_read = loop_read;
        op_basis_address = {1'b0, projection_half, vector, read_word};
        op_wgt_read = loop_read;
        op_x_select = X_WEIGHT;
        op_x_route = loop_route;
        op_y_select = Y_BASIS;
        op_y_route = loop_route;
        op_conj = 1'b1;
        op_acc_enable = 1'b1;
      end

      PROJ_UPDATE: begin
        op_lane = 1'b1;
        op_wgt_read = projection_first_vector && former_read;
        op_base_select = projection_first_vector ? BASE_WEIGHT : BASE_ZERO;
        op_update = 1'b1;
        op_update_first = projection_first_vector;
        op_update_last = projection_last;
        op_output_push = projection_last && group_completes;
        op_output_last = projection_last && beam == 4'd15 && group_last;
        op_take_credit = projection_first_vector && group_completes;
        if (projection_mask == 4'd0) begin
          op_valid = !op_take_credit || credits != '0;
          op_x_select = X_WEIGHT;
        end else begin
          op_valid = vector_coef_ready && (!op_take_credit || credits != '0);
          op_basis_read = former_read;
          op_basis_address = {1'b0, projection_half, vector, read_word};
          op_y_select = Y_COEF;
        end
      end

      ITER_PATTERN: begin
        op_valid = !start_mask[{current, vector}];
        op_pattern = 1'b1;
        op_basis_address = {1'b0, current, vector, group[3:0]};
      end

      ITER_RQ: begin
        op_valid = 1'b1;
        op_lane = 1'b1;
        op_bypass = group_bypass;
        op_basis_read = loop_read;
        op_basis_address = {1'b0, current, vector, read_word};
        op_cov_read = loop_read;
        op_x_select = X_COV;
        op_x_route = loop_route;
        op_y_select = Y_BASIS;
        op_y_route = loop_route;
        op_acc_enable = 1'b1;
        op_acc_kind = KIND_RQ;
        op_dest_index = row[1:0];
        op_result_write = group_last && row[1:0] == 2'd3;
        op_result_address = {1'b0, next_half, vector, row[5:2]};
      end

      GS_NORM: begin
        op_valid = !write_pending;
        op_lane = 1'b1;
        op_bypass = group_bypass;
        op_basis_read = loop_read;
        op_basis_address = {1'b0, next_half, target, read_word};
        op_x_route = loop_route;
        op_y_select = Y_BASIS;
        op_y_route = loop_route;
        op_conj = 1'b1;
        op_acc_enable = 1'b1;
        op_acc_kind = KIND_NORM;
      end

      GS_SCALE: begin
        op_valid = 1'b1;
        op_lane = 1'b1;
        op_bypass = group_bypass;
        op_basis_read = loop_read;
        op_basis_address = {1'b0, next_half, target, read_word};
        op_x_route = loop_route;
        op_y_select = Y_SCALE;
        op_update = 1'b1;
        op_update_first = 1'b1;
        op_update_last = 1'b1;
        op_update_scale = 1'b1;
        op_result_write = group_completes;
      end

      // Groups 0 to 19 take two cycles, v_j's group into the hold register and then q_i's group
      // against it. Group 20 reads q_i's word 15 and takes v_j's positions 0 to 2 from the capture
      // of the read that group 21 makes, so the two issue in consecutive cycles.
      GS_COEF: begin
        op_valid = !write_pending;
        op_lane = 1'b1;
        op_basis_read = 1'b1;
        if (group_bypass) begin
          op_bypass = 1'b1;
          op_basis_address = {1'b0, next_half, vector, 4'd15};
          op_x_route = ROUTE_BYPASS;
          op_y_select = Y_BASIS;
          op_conj = 1'b1;
          op_acc_enable = 1'b1;
        end else if (group_last) begin
          op_basis_address = {1'b0, next_half, target, 4'd15};
          op_x_route = ROUTE_TAIL;
          op_y_select = Y_BASIS;
          op_y_route = ROUTE_TAIL;
          op_y_other = 1'b1;
          op_conj = 1'b1;
          op_acc_enable = 1'b1;
        end else if (!hold_phase) begin
          op_basis_read = former_read;
          op_basis_address = {1'b0, next_half, target, read_word};
          op_hold_load = 1'b1;
        end else begin
          op_basis_read = former_read;
          op_basis_address = {1'b0, next_half, vector, read_word};
          op_x_select = X_HOLD;
          op_y_select = Y_BASIS;
          op_conj = 1'b1;
          op_acc_enable = 1'b1;
        end
      end

      GS_UPDATE: begin
        op_lane = 1'b1;
        op_basis_read = former_read;
        op_update = 1'b1;
        if (!base_done) begin
          op_valid = 1'b1;
          op_basis_address = {1'b0, next_half, target, read_word};
          op_base_select = BASE_BASIS;
          op_update_first = 1'b1;
        end else begin
          op_valid = vector_coef_ready;
          op_basis_address = {1'b0, next_half, vector, read_word};
          op_y_select = Y_COEF;
          op_update_last = orthogonal_last;
          op_result_write = orthogonal_last && group_completes;
        end
      end

      default: begin
      end
    endcase
  end

  // BASIS PORT ARBITRATION
  // A result write takes the port in its fixed slot. An operation that reads the basis memory
  // or writes a pattern waits for it, one that reads no basis word issues beside it. Group 20 of
  // a single-vector loop issues only when the port is free in the next cycle, where group 21
  // must read word 15.
  assign write_due = update_write_due || rq_write_due;
  assign port_free = !write_due || !(op_basis_read || op_pattern);
  assign accept = op_valid && port_free && !(op_bypass && write_due_next);
  assign pattern_load = accept && op_pattern;

  always_ff @(posedge clk) begin
    if (reset) begin
      basis_enable <= 1'b0;
      basis_write <= 1'b0;
      cov_read <= 1'b0;
      wgt_read <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      basis_enable <= write_due || (accept && (op_basis_read || op_pattern));
      basis_write <= write_due || (accept && op_pattern);
      cov_read <= accept && op_cov_read;
      wgt_read <= accept && op_wgt_read;
      issue_valid <= accept && op_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (write_due) begin
      basis_address <= update_write_due ? update_write_address : rq_write_address;
    end else begin
      basis_address <= op_basis_address;
    end
    cov_bank <= read_word[1:0];
    cov_address <= {row, read_word[3:2]};
    wgt_buffer <= job_buffer;
    wgt_address <= {beam, read_word};
    issue_x_select <= op_x_select;
    issue_x_route <= op_x_route;
    issue_y_select <= op_y_select;
    issue_y_route <= op_y_route;
    issue_group_pattern <= former_pattern;
    issue_basis_slot <= op_basis_address[5:4];
    issue_y_slot <= op_y_other ? vector : op_basis_address[5:4];
    issue_word_pattern <= group_phase;
    issue_bypass <= op_bypass;
    issue_conj <= op_conj;
    issue_coef_index <= vector;
    issue_base_select <= op_base_select;
    issue_hold_load <= op_hold_load;
    issue_update <= op_update;
    issue_update_first <= op_update_first;
    issue_update_last <= op_update_last;
    issue_update_scale <= op_update_scale;
    issue_acc_enable <= op_acc_enable;
    issue_acc_first <= op_acc_first;
    issue_acc_last <= op_acc_enable && op_acc_last;
    issue_acc_kind <= op_acc_kind;
    issue_dest_index <= op_dest_index;
    issue_result_write <= op_result_write;
    issue_result_address <= op_result_address;
    issue_output_push <= op_output_push;
    issue_output_last <= op_output_last;
  end

  assign issue_coef_last = issue_valid && issue_acc_enable && issue_acc_last && issue_acc_kind == KIND_COEF;
  assign issue_norm_last = issue_valid && issue_acc_enable && issue_acc_last && issue_acc_kind == KIND_NORM;

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(update_write_due && rq_write_due)) else $error("two result writes due in one cycle");
      assert (!(issue_valid && issue_bypass) || accept) else $error("group 21 did not follow group 20");
    end
  end

  // OPERATION PIPELINE
  cnb_op_pipeline u_op_pipeline (
    .clk                  (clk),
    .reset                (reset),
    .issue_valid          (issue_valid),
    .issue_x_select       (issue_x_select),
    .issue_x_route        (issue_x_route),
    .issue_y_select       (issue_y_select),
    .issue_y_route        (issue_y_route),
    .issue_conj           (issue_conj),
    .issue_coef_index     (issue_coef_index),
    .issue_base_select    (issue_base_select),
    .issue_hold_load      (issue_hold_load),
    .issue_update         (issue_update),
    .issue_update_first   (issue_update_first),
    .issue_update_last    (issue_update_last),
    .issue_update_scale   (issue_update_scale),
    .issue_group_pattern  (issue_group_pattern),
    .issue_basis_slot     (issue_basis_slot),
    .issue_y_slot         (issue_y_slot),
    .issue_word_pattern   (issue_word_pattern),
    .issue_acc_enable     (issue_acc_enable),
    .issue_acc_first      (issue_acc_first),
    .issue_acc_last       (issue_acc_last),
    .issue_acc_kind       (issue_acc_kind),
    .issue_dest_index     (issue_dest_index),
    .issue_result_write   (issue_result_write),
    .issue_result_address (issue_result_address),
    .issue_output_push    (issue_output_push),
    .issue_output_last    (issue_output_last),
    .cov_group_load       (cov_group_load),
    .weight_group_load    (weight_group_load),
    .basis_group_load     (basis_group_load),
    .group_pattern        (group_pattern),
    .basis_group_slot     (basis_group_slot),
    .lane_valid           (lane_valid),
    .lane_x_select        (lane_x_select),
    .lane_x_group         (lane_x_group),
    .lane_x_tail          (lane_x_tail),
    .lane_y_select        (lane_y_select),
    .lane_x_slot          (lane_x_slot),
    .lane_y_slot          (lane_y_slot),
    .lane_conj            (lane_conj),
    .lane_coef_index      (lane_coef_index),
    .lane_base_select     (lane_base_select),
    .lane_hold_load       (lane_hold_load),
    .lane_update          (lane_update),
    .lane_update_first    (lane_update_first),
    .lane_update_last     (lane_update_last),
    .lane_update_scale    (lane_update_scale),
    .acc_load             (acc_load),
    .acc_add              (acc_add),
    .round_load           (round_load),
    .round_rq             (round_rq),
    .norm_valid           (norm_valid),
    .lane_load            (lane_load),
    .lane_pattern         (lane_pattern),
    .output_push          (output_push),
    .output_last          (output_last),
    .update_write_due     (update_write_due),
    .update_write_address (update_write_address),
    .coef_load            (coef_load),
    .coef_index           (coef_index),
    .element_load         (element_load),
    .element_slot         (element_slot),
    .rq_write_due         (rq_write_due),
    .rq_write_address     (rq_write_address),
    .write_due_next       (write_due_next),
    .write_pending        (write_pending),
    .empty                (pipeline_empty)
  );

  // LOOPS
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      job_buffer <= 1'b0;
      dims <= 3'd0;
      last_iteration <= 4'd0;
      rq_shift <= 5'd0;
      residual_min <= 6'd0;
      first_lead <= 6'd0;
      span_bound <= 6'd0;
      skew_bound <= 6'd0;
      second_lead <= 6'd0;
      span_grades <= 20'd0;
      skew_grades <= 20'd0;
      iteration <= 4'd0;
      beam <= 4'd0;
      group <= 5'd0;
      row <= 6'd0;
      vector <= 2'd0;
      target <= 2'd0;
      second_pass <= 1'b0;
      hold_phase <= 1'b0;
      base_done <= 1'b0;
      weak_pending <= 1'b0;
      current <= 1'b0;
      start_mask <= 8'd0;
      valid_mask <= 8'd0;
      projection_half <= 1'b0;
      projection_mask <= 4'd0;
      zero_work <= 4'd0;
      weak_work <= 4'd0;
      status_zero_flags <= 4'd0;
      status_weak_flags <= 4'd0;
      lfsr <= 16'hACE1;
      cov_release <= 1'b0;
      wgt_release <= 2'd0;
      iteration_done <= 1'b0;
      projection_done <= 1'b0;
    end else begin
      cov_release <= 1'b0;
      wgt_release <= 2'd0;
      iteration_done <= 1'b0;
      projection_done <= 1'b0;

      if (pattern_load) begin
        lfsr <= lfsr_4;
      end

      // Each Gram-Schmidt coefficient adds its slot's span error and gain error to the bounds.
      if (coef_load && (state == GS_COEF || state == GS_UPDATE)) begin
        span_bound <= least(span_bound, leak);
        skew_bound <= least(skew_bound, gain);
      end

      case (state)
        IDLE: begin
          if (head_valid) begin
            busy <= 1'b1;
            group <= 5'd0;
            if (head_iteration) begin
              dims <= cfg_dims > 3'd4 ? 3'd4 : cfg_dims;
              last_iteration <= cfg_iterations == 4'd0 ? 4'd0 : cfg_iterations - 4'd1;
              rq_shift <= cfg_rq_shift;
              residual_min <= cfg_residual_min[5:0];
              iteration <= 4'd0;
              state <= ITER_START;
            end else begin
              job_buffer <= head_buffer;
              beam <= 4'd0;
              vector <= projection_first;
              state <= projection_mask != 4'd0 ? PROJ_COEF : PROJ_UPDATE;
            end
          end
        end

        // PROJECTION
        PROJ_COEF: begin
          if (accept) begin
            group <= group_next;
            if (group_last) begin
              vector <= projection_last ? projection_first : projection_next;
              if (projection_last) begin
                state <= PROJ_UPDATE;
              end
            end
          end
        end

        PROJ_UPDATE: begin
          if (accept) begin
            if (projection_last) begin
              vector <= projection_first;
              group <= group_next;
              if (group_last) begin
                beam <= beam + 4'd1;
                if (beam == 4'd15) begin
                  state <= PROJ_DRAIN;
                end else if (projection_mask != 4'd0) begin
                  state <= PROJ_COEF;
                end
              end
            end else begin
              vector <= projection_next;
            end
          end
        end

        PROJ_DRAIN: begin
          if (pipeline_empty) begin
            wgt_release[job_buffer] <= 1'b1;
            projection_done <= 1'b1;
            busy <= 1'b0;
            state <= IDLE;
          end
        end

        // START VECTORS
        ITER_START: begin
          if (!write_pending && pipeline_empty) begin
            vector <= 2'd0;
            group <= 5'd0;
            if (dims == 3'd0) begin
              start_mask[4*next_half +: 4] <= 4'd0;
              valid_mask[4*next_half +: 4] <= 4'd0;
              zero_work <= 4'd0;
              weak_work <= 4'd0;
              cov_release <= final_iteration;
              state <= ITER_END;
            end else begin
              state <= ITER_PATTERN;
            end
          end
        end

        ITER_PATTERN: begin
          if (start_mask[{current, vector}] || (accept && group == 5'd15)) begin
            start_mask[{current, vector}] <= 1'b1;
            group <= 5'd0;
            if (vector_last_dim) begin
              start_mask[4*next_half +: 4] <= 4'd0;
              valid_mask[4*next_half +: 4] <= 4'd0;
              zero_work <= 4'd0;
              weak_work <= 4'd0;
              vector <= 2'd0;
              row <= 6'd0;
              state <= ITER_RQ;
            end else begin
              vector <= vector + 2'd1;
            end
          end else if (accept) begin
            group <= group + 5'd1;
          end
        end

        // R Q
        ITER_RQ: begin
          if (accept) begin
            group <= group_next;
            if (group_last) begin
              row <= row + 6'd1;
              if (row == 6'd63) begin
                vector <= vector + 2'd1;
                if (vector_last_dim) begin
                  cov_release <= final_iteration;
                  target <= 2'd0;
                  second_pass <= 1'b0;
                  state <= GS_NORM;
                end
              end
            end
          end
        end

        // GRAM-SCHMIDT
        GS_NORM: begin
          if (accept) begin
            group <= group_next;
            if (group_last) begin
              state <= GS_NORM_WAIT;
            end
          end
        end

        GS_NORM_WAIT: begin
          if (scale_valid) begin
            if (scale_zero) begin
              zero_work[target] <= 1'b1;
              state <= GS_NEXT;
            end else begin
              if (!second_pass) begin
                first_lead <= norm_lead;
                span_bound <= least(norm_lead, ROUNDING_GRADE);
                skew_bound <= skew_least;
                weak_pending <= norm_lead < NORM_FLOOR_LEAD;
              end else begin
                second_lead <= norm_lead;
                weak_pending <= lead_sum < {1'b0, residual_min};
              end
              state <= GS_SCALE;
            end
          end
        end

        GS_SCALE: begin
          if (accept) begin
            group <= group_next;
            if (group_last) begin
              if (!second_pass) begin
                if (weak_pending) begin
                  start_mask[{next_half, target}] <= 1'b1;
                  weak_work[target] <= 1'b1;
                  state <= GS_NEXT;
                end else if (orthogonal_mask == 4'd0) begin
                  valid_mask[{next_half, target}] <= 1'b1;
                  start_mask[{next_half, target}] <= 1'b1;
                  for (int k = 0; k < 4; k++) begin
                    if (target == 2'(k)) begin
                      span_grades[5*k +: 5] <= first_span;
                      skew_grades[5*k +: 5] <= 5'(GRADE_UNIT);
                    end
                  end
                  state <= GS_NEXT;
                end else begin
                  vector <= orthogonal_first;
                  hold_phase <= 1'b0;
                  state <= GS_COEF;
                end
              end else begin
                start_mask[{next_half, target}] <= 1'b1;
                if (weak_pending) begin
                  weak_work[target] <= 1'b1;
                end else begin
                  valid_mask[{next_half, target}] <= 1'b1;
                  for (int k = 0; k < 4; k++) begin
                    if (target == 2'(k)) begin
                      span_grades[5*k +: 5] <= residual_span;
                      skew_grades[5*k +: 5] <= residual_skew;
                    end
                  end
                end
                state <= GS_NEXT;
              end
            end
          end
        end

        GS_COEF: begin
          if (accept) begin
            if (group_bypass) begin
              group <= GROUP_LAST;
            end else if (group_last) begin
              group <= 5'd0;
              vector <= orthogonal_last ? orthogonal_first : orthogonal_next;
              if (orthogonal_last) begin
                base_done <= 1'b0;
                state <= GS_UPDATE;
              end
            end else begin
              hold_phase <= !hold_phase;
              if (hold_phase) begin
                group <= group + 5'd1;
              end
            end
          end
        end

        GS_UPDATE: begin
          if (accept) begin
            if (!base_done) begin
              base_done <= 1'b1;
            end else if (orthogonal_last) begin
              base_done <= 1'b0;
              vector <= orthogonal_first;
              group <= group_next;
              if (group_last) begin
                second_pass <= 1'b1;
                state <= GS_NORM;
              end
            end else begin
              vector <= orthogonal_next;
            end
          end
        end

        GS_NEXT: begin
          group <= 5'd0;
          second_pass <= 1'b0;
          if (target_last_dim) begin
            state <= ITER_END;
          end else begin
            target <= target + 2'd1;
            state <= GS_NORM;
          end
        end

        // BASIS SWAP
        ITER_END: begin
          if (!write_pending && pipeline_empty) begin
            current <= next_half;
            status_zero_flags <= zero_work;
            status_weak_flags <= weak_work;
            if (final_iteration) begin
              projection_mask <= valid_mask[4*next_half +: 4];
              projection_half <= next_half;
              iteration_done <= 1'b1;
              busy <= 1'b0;
              state <= IDLE;
            end else begin
              iteration <= iteration + 4'd1;
              state <= ITER_START;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COEFFICIENT READINESS
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_wait <= 12'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (accept && op_acc_enable && op_acc_last && op_acc_kind == KIND_COEF && op_dest_index == 2'(k)) begin
          coef_wait[3*k +: 3] <= COEF_WAIT;
        end else if (coef_wait[3*k +: 3] != 3'd0) begin
          coef_wait[3*k +: 3] <= coef_wait[3*k +: 3] - 3'd1;
        end
      end
    end
  end

  // OUTPUT CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_WIDTH'(OUTPUT_DEPTH);
    end else begin
      credits <= credits - CREDIT_WIDTH'(accept && op_take_credit) + CREDIT_WIDTH'(beat_taken);
    end
  end

  assign output_outstanding = credits != CREDIT_WIDTH'(OUTPUT_DEPTH);

  always @(posedge clk) begin
    if (!reset) begin
      assert (credits <= CREDIT_WIDTH'(OUTPUT_DEPTH)) else $error("output credits above the FIFO depth");
    end
  end

  // STATUS COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      status_iteration_jobs <= 16'd0;
      status_projection_jobs <= 16'd0;
      status_cov_frame_errors <= 16'd0;
      status_wgt_frame_errors <= 16'd0;
      status_coef_saturations <= 16'd0;
    end else begin
      status_iteration_jobs <= status_iteration_jobs + {15'd0, iteration_done};
      status_projection_jobs <= status_projection_jobs + {15'd0, projection_done};
      status_cov_frame_errors <= status_cov_frame_errors + {15'd0, cov_frame_error};
      status_wgt_frame_errors <= status_wgt_frame_errors + {15'd0, wgt_frame_error};
      status_coef_saturations <= status_coef_saturations + {15'd0, coef_load && coef_saturated};
    end
  end

  assign status_valid_mask = projection_mask;

endmodule
