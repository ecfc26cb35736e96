// Control bundle that travels with each operation from the issue register to its result.
module cnb_op_pipeline (
  input  logic       clk,
  input  logic       reset,

  // ISSUE REGISTER, SAMPLED BY THE MEMORIES AT EDGE 0
  input  logic       issue_valid,
  input  logic [1:0] issue_x_select,
  input  logic [1:0] issue_x_route,
  input  logic [1:0] issue_y_select,
  input  logic [1:0] issue_y_route,
  input  logic       issue_conj,
  input  logic [1:0] issue_coef_index,
  input  logic [1:0] issue_base_select,
  input  logic       issue_hold_load,
  input  logic       issue_update,
  input  logic       issue_update_first,
  input  logic       issue_update_last,
  input  logic       issue_update_scale,
  input  logic [2:0] issue_group_pattern,
  input  logic [1:0] issue_basis_slot,
  input  logic [1:0] issue_y_slot,
  input  logic [1:0] issue_word_pattern,
  input  logic       issue_acc_enable,
  input  logic       issue_acc_first,
  input  logic       issue_acc_last,
  input  logic [1:0] issue_acc_kind,
  input  logic [1:0] issue_dest_index,
  input  logic       issue_result_write,
  input  logic [7:0] issue_result_address,
  input  logic       issue_output_push,
  input  logic       issue_output_last,

  // FORMERS, STAGE 1
  output logic       cov_group_load,
  output logic       weight_group_load,
  output logic       basis_group_load,
  output logic [2:0] group_pattern,
  output logic [1:0] basis_group_slot,

  // LANES, STAGE 2
  output logic       lane_valid,
  output logic [4:0] lane_x_select,
  output logic [2:0] lane_x_group,
  output logic [2:0] lane_x_tail,
  output logic [4:0] lane_y_select,
  output logic [1:0] lane_x_slot,
  output logic [1:0] lane_y_slot,
  output logic       lane_conj,
  output logic [1:0] lane_coef_index,
  output logic [1:0] lane_base_select,
  output logic       lane_hold_load,
  output logic       lane_update,
  output logic       lane_update_first,
  output logic       lane_update_last,
  output logic       lane_update_scale,

  // ACCUMULATOR, STAGE 6
  output logic       acc_load,
  output logic       acc_add,

  // ROUNDING, NORMALIZER AND RESULT WORD, STAGE 7
  output logic       round_load,
  output logic       round_rq,
  output logic       norm_valid,
  output logic       lane_load,
  output logic [1:0] lane_pattern,
  output logic       output_push,
  output logic       output_last,
  output logic       update_write_due,
  output logic [7:0] update_write_address,

  // BROADCAST AND COLLECTION, STAGE 8
  output logic       coef_load,
  output logic [1:0] coef_index,
  output logic       element_load,
  output logic [1:0] element_slot,
  output logic       rq_write_due,
  output logic [7:0] rq_write_address,

  // STATE
  output logic       write_due_next,
  output logic       write_pending,
  output logic       empty
);

  localparam logic [1:0] X_COV = 2'd0;
  localparam logic [1:0] X_WEIGHT = 2'd1;
  localparam logic [1:0] X_BASIS = 2'd2;
  localparam logic [1:0] Y_BASIS = 2'd0;
  localparam logic [1:0] Y_COEF = 2'd1;
  localparam logic [1:0] Y_SCALE = 2'd2;
  localparam logic [1:0] BASE_WEIGHT = 2'd1;
  localparam logic [1:0] BASE_BASIS = 2'd2;
  localparam logic [1:0] ROUTE_GROUP = 2'd0;
  localparam logic [1:0] ROUTE_BYPASS = 2'd1;
  localparam logic [1:0] ROUTE_TAIL = 2'd2;
  localparam logic [1:0] KIND_COEF = 2'd0;
  localparam logic [1:0] KIND_RQ = 2'd1;
  localparam logic [1:0] KIND_NORM = 2'd2;

  // Stage s holds the operation between edges s and s+1.
  logic [8:0]  valid;
  logic [6:0]  acc_enable;
  logic [6:0]  acc_first;
  logic [8:0]  acc_last;
  logic [7:0]  update_last;
  logic [8:0]  result_write;
  logic [7:0]  output_push_stage;
  logic [7:0]  output_last_stage;
  logic [17:0] acc_kind;
  logic [17:0] dest_index;
  logic [71:0] result_address;
  logic [15:0] word_pattern;

  // lane fields at stages 0 and 1
  logic [24:0] lane_fields [2];
  logic [1:0]  x_select [2];
  logic [1:0]  x_route [2];
  logic [1:0]  y_select [2];
  logic [1:0]  y_route [2];
  logic        conj [2];
  logic [1:0]  coef_index_field [2];
  logic [1:0]  base_select [2];
  logic        hold_load [2];
  logic        update [2];
  logic        update_first [2];
  logic        update_last_field [2];
  logic        update_scale [2];
  logic [2:0]  pattern [2];
  logic [1:0]  basis_slot [2];
  logic [1:0]  y_slot [2];
  logic        cov_group_1;
  logic        weight_group_1;
  logic        basis_group_1;
  logic [4:0]  x_onehot;
  logic [2:0]  x_path;
  logic [4:0]  y_onehot;

  // VALID AND SHORT FIELDS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 9'd0;
    end else begin
      valid <= {valid[7:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    acc_enable <= {acc_enable[5:0], issue_acc_enable};
    acc_first <= {acc_first[5:0], issue_acc_first};
    acc_last <= {acc_last[7:0], issue_acc_last};
    update_last <= {update_last[6:0], issue_update_last};
    result_write <= {result_write[7:0], issue_result_write};
    output_push_stage <= {output_push_stage[6:0], issue_output_push};
    output_last_stage <= {output_last_stage[6:0], issue_output_last};
    acc_kind <= {acc_kind[15:0], issue_acc_kind};
    dest_index <= {dest_index[15:0], issue_dest_index};
    result_address <= {result_address[63:0], issue_result_address};
    word_pattern <= {word_pattern[13:0], issue_word_pattern};
  end

  // LANE CONTROL, STAGES 0 TO 2
  always_ff @(posedge clk) begin
    lane_fields[0] <= {issue_x_select, issue_x_route, issue_y_select, issue_y_route, issue_conj, issue_coef_index,
                       issue_base_select, issue_hold_load, issue_update, issue_update_first, issue_update_last,
                       issue_update_scale, issue_group_pattern, issue_basis_slot, issue_y_slot};
    lane_fields[1] <= lane_fields[0];
  end

  for (genvar s = 0; s < 2; s++) begin : g_fields
    assign {x_select[s], x_route[s], y_select[s], y_route[s], conj[s], coef_index_field[s], base_select[s],
            hold_load[s], update[s], update_first[s], update_last_field[s], update_scale[s], pattern[s],
            basis_slot[s], y_slot[s]} = lane_fields[s];
  end

  // FORMER CONTROL, STAGE 1
  // A path's former register loads when the operation takes a group from it at edge 2.
  always_ff @(posedge clk) begin
    cov_group_1 <= x_select[0] == X_COV && x_route[0] == ROUTE_GROUP;
    weight_group_1 <= (x_select[0] == X_WEIGHT && x_route[0] == ROUTE_GROUP) || base_select[0] == BASE_WEIGHT;
    basis_group_1 <= (x_select[0] == X_BASIS && x_route[0] == ROUTE_GROUP)
                     || (y_select[0] == Y_BASIS && y_route[0] == ROUTE_GROUP)
                     || base_select[0] == BASE_BASIS || hold_load[0];
  end

  assign group_pattern = pattern[1];
  assign basis_group_slot = basis_slot[1];
  assign cov_group_load = valid[1] && cov_group_1;
  assign weight_group_load = valid[1] && weight_group_1;
  assign basis_group_load = valid[1] && basis_group_1;

  // OPERAND SELECTS, STAGE 2
  // x takes the former register, the held element or the read capture of one path, or the hold
  // register. The former register or held element of the path is selected at the top level.
  always_comb begin
    x_path = 3'd0;
    case (x_select[1])
      X_COV: x_path[0] = 1'b1;
      X_WEIGHT: x_path[1] = 1'b1;
      X_BASIS: x_path[2] = 1'b1;
      default: x_path = 3'd0;
    endcase
  end

  always_comb begin
    x_onehot = 5'd0;
    if (x_path == 3'd0) begin
      x_onehot[4] = 1'b1;
    end else if (x_route[1] == ROUTE_BYPASS) begin
      x_onehot[3:1] = x_path;
    end else begin
      x_onehot[0] = 1'b1;
    end
  end

  always_comb begin
    y_onehot = 5'd0;
    case (y_select[1])
      Y_BASIS: y_onehot[y_route[1] == ROUTE_BYPASS ? 2 : y_route[1] == ROUTE_TAIL ? 1 : 0] = 1'b1;
      Y_COEF: y_onehot[3] = 1'b1;
      Y_SCALE: y_onehot[4] = 1'b1;
      default: y_onehot = 5'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    lane_x_select <= x_onehot;
    lane_x_group <= x_route[1] == ROUTE_GROUP ? x_path : 3'd0;
    lane_x_tail <= x_route[1] == ROUTE_TAIL ? x_path : 3'd0;
    lane_y_select <= y_onehot;
    lane_x_slot <= basis_slot[1];
    lane_y_slot <= y_slot[1];
    lane_conj <= conj[1];
    lane_coef_index <= coef_index_field[1];
    lane_base_select <= base_select[1];
    lane_hold_load <= hold_load[1];
    lane_update <= update[1];
    lane_update_first <= update_first[1];
    lane_update_last <= update_last_field[1];
    lane_update_scale <= update_scale[1];
  end

  assign lane_valid = valid[2];

  // ACCUMULATOR
  assign acc_load = valid[6] && acc_enable[6] && acc_first[6];
  assign acc_add = valid[6] && acc_enable[6] && !acc_first[6];

  // STAGE 7
  assign round_load = valid[7] && acc_last[7] && acc_kind[15:14] != KIND_NORM;
  assign round_rq = acc_kind[15:14] == KIND_RQ;
  assign norm_valid = valid[7] && acc_last[7] && acc_kind[15:14] == KIND_NORM;
  assign lane_load = valid[7] && update_last[7];
  assign lane_pattern = word_pattern[15:14];
  assign output_push = valid[7] && output_push_stage[7];
  assign output_last = output_last_stage[7];
  assign update_write_due = valid[7] && update_last[7] && result_write[7];
  assign update_write_address = result_address[63:56];

  // STAGE 8
  assign coef_load = valid[8] && acc_last[8] && acc_kind[17:16] == KIND_COEF;
  assign coef_index = dest_index[17:16];
  assign element_load = valid[8] && acc_last[8] && acc_kind[17:16] == KIND_RQ;
  assign element_slot = dest_index[17:16];
  assign rq_write_due = element_load && result_write[8];
  assign rq_write_address = result_address[71:64];

  // A result write stays pending until it takes the port: update words at
  // stage 7, R Q words at stage 8.
  assign write_due_next = (valid[6] && update_last[6] && result_write[6])
                          || (valid[7] && acc_last[7] && acc_kind[15:14] == KIND_RQ && result_write[7]);
  assign write_pending = (issue_valid && issue_result_write) || (valid[7:0] & result_write[7:0]) != 8'd0 || rq_write_due;

  assign empty = !issue_valid && valid == 9'd0;

endmodule
