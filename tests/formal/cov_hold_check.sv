// MACRO
// Read data is free in every cycle, which covers every memory content.
module cnb_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data       // left undriven
);
endmodule

// FRESH ELEMENTS
// The former's held elements are fresh once they took a capture that loaded
// the macro data on the edge before. Its register is fresh when its last load
// took fresh positions of the capture and fresh held elements. In reset both
// load whatever the captures hold.
module cov_fresh (
  input  logic       clk,
  input  logic       reset,
  input  logic       read_new,
  input  logic       group_load,
  input  logic [2:0] group_pattern,
  output logic       held_fresh,
  output logic       group_fresh
);

  logic pattern_word;                   // the pattern takes capture positions
  logic pattern_held;                   // the pattern takes held elements

  assign pattern_word = group_pattern <= 3'd2;
  assign pattern_held = group_pattern >= 3'd1 && group_pattern <= 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_fresh <= 1'b0;
      group_fresh <= 1'b0;
    end else begin
      if (read_new) held_fresh <= 1'b1;
      if (group_load) group_fresh <= (!pattern_word || read_new) && (!pattern_held || held_fresh);
    end
  end

endmodule

// READ TIMING
// The stream input, the sequencer and the covariance store as cnb connects
// them, with every other input free. No covariance bank is written and read
// in one cycle, and a lane takes a covariance element only where it is fresh:
// from the capture (group 20) on the cycle after the capture loaded, from the
// former register or, in lane 0, from the held element (group 21). The data
// path check assumes exactly these four facts. The stale group control leaves
// out the stream input and the lemmas and takes the frame strobes as free
// inputs, so that a job can start without a whole covariance frame.
module cov_timing_check (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [127:0] cov_tdata,
  input  logic         cov_tvalid,
  input  logic         cov_tlast,
  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  input  logic [2:0]   cfg_dims,
  input  logic [3:0]   cfg_iterations,
  input  logic [4:0]   cfg_rq_shift,
  input  logic [31:0]  cfg_residual_min,
  input  logic         beat_taken,
  input  logic         coef_saturated,
  input  logic [5:0]   norm_lead,
  input  logic [3:0]   coef_lead,
  input  logic         scale_valid,
  input  logic         scale_zero
);

  localparam int X_STORED = 0;
  localparam int X_COV_BYPASS = 1;
  localparam int PATH_COV = 0;

  // STREAM INPUT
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
  logic         cov_tready;
  logic         wgt_tready;

`ifdef FREE_FRAMES
  // frame strobes left undriven, free in every cycle
  assign cov_write = 1'b0;
`else
  cnb_stream_in u_stream_in (.*);
`endif

  // SEQUENCER
  logic         cov_read;
  logic [1:0]   cov_bank;
  logic [7:0]   cov_address;
  logic         cov_group_load;
  logic [2:0]   group_pattern;
  logic         lane_valid;
  logic [4:0]   lane_x_select;
  logic [2:0]   lane_x_group;
  logic [2:0]   lane_x_tail;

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
    .cov_release             (cov_release),
    .wgt_release             (wgt_release),
    .beat_taken              (beat_taken),
    .basis_enable            (),
    .basis_write             (),
    .basis_address           (),
    .cov_read                (cov_read),
    .cov_bank                (cov_bank),
    .cov_address             (cov_address),
    .wgt_read                (),
    .wgt_buffer              (),
    .wgt_address             (),
    .cov_group_load          (cov_group_load),
    .weight_group_load       (),
    .basis_group_load        (),
    .group_pattern           (group_pattern),
    .basis_group_slot        (),
    .lane_valid              (lane_valid),
    .lane_x_select           (lane_x_select),
    .lane_x_group            (lane_x_group),
    .lane_x_tail             (lane_x_tail),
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
    .round_load              (),
    .round_rq                (),
    .rq_shift                (),
    .norm_valid              (),
    .coef_saturated          (coef_saturated),
    .norm_lead               (norm_lead),
    .coef_lead               (coef_lead),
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
    .busy                    (),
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

  // COVARIANCE STORE
  logic         cov_read_new;

  cnb_cov_store u_cov_store (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .write         (cov_write),
    .write_bank    (cov_write_bank),
    .write_address (cov_write_address),
    .write_data    (cov_write_data),
    .read          (cov_read),
    .read_bank     (cov_bank),
    .read_address  (cov_address),
    .read_data     (),
    .read_new      (cov_read_new)
  );

  // COVARIANCE ELEMENTS OF X
  // A lane registers x on the next edge when its operation is valid at stage 2.
  logic take_bypass;
  logic take_group;
  logic take_tail;
  logic held_fresh;
  logic group_fresh;

  assign take_bypass = lane_valid && lane_x_select[X_COV_BYPASS];
  assign take_group = lane_valid && lane_x_select[X_STORED] && lane_x_group[PATH_COV];
  assign take_tail = lane_valid && lane_x_select[X_STORED] && lane_x_tail[PATH_COV];

  cov_fresh u_fresh (
    .clk           (clk),
    .reset         (reset),
    .read_new      (cov_read_new),
    .group_load    (cov_group_load),
    .group_pattern (group_pattern),
    .held_fresh    (held_fresh),
    .group_fresh   (group_fresh)
  );

`ifndef FREE_FRAMES
  // LEMMAS
  // The covariance lock and the job queue's bounds, written over the queue's
  // slots, then the covariance reads and the groups that need held elements,
  // written over the issue register and pipeline stages 0 and 1. All are
  // proved with the property. Without them the engine does not converge
  // within the time-out.
  localparam logic [3:0] PROJ_COEF = 4'd1;
  localparam logic [3:0] PROJ_DRAIN = 4'd3;
  localparam logic [3:0] ITER_START = 4'd4;
  localparam logic [3:0] ITER_RQ = 4'd6;
  localparam logic [3:0] GS_NORM = 4'd7;
  localparam logic [3:0] ITER_END = 4'd13;
  localparam logic [1:0] X_COV = 2'd0;
  localparam logic [1:0] ROUTE_BYPASS = 2'd1;
  localparam logic [1:0] ROUTE_TAIL = 2'd2;
  localparam logic [2:0] PATTERN_THREE_HELD = 3'd3;

  logic [3:0] state;
  logic       final_iteration;
  logic       iteration_open;           // running, covariance not yet released
  logic       projection_running;
  logic [2:0] queue_count;
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [3:0] queue_iteration;
  logic [3:0] queued;
  logic [2:0] queued_iterations;
  logic [2:0] queued_projections;
  logic [1:0] weight_full;

  assign state = u_sequencer.state;
  assign final_iteration = u_sequencer.iteration == u_sequencer.last_iteration;
  assign iteration_open = (state >= ITER_START && state <= ITER_RQ)
                          || (state >= GS_NORM && state <= ITER_END && !final_iteration);
  assign projection_running = state >= PROJ_COEF && state <= PROJ_DRAIN;
  assign queue_count = u_sequencer.u_job_queue.count;
  assign queue_read = u_sequencer.u_job_queue.read_pointer;
  assign queue_write = u_sequencer.u_job_queue.write_pointer;
  assign queue_iteration = u_sequencer.u_job_queue.entry_iteration;
  assign weight_full = u_stream_in.wgt_full_q;

  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign queued[i] = {1'b0, 2'(2'(i) - queue_read)} < queue_count;
  end

  always_comb begin
    queued_iterations = 3'd0;
    queued_projections = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (queued[i] && queue_iteration[i]) queued_iterations = queued_iterations + 3'd1;
      if (queued[i] && !queue_iteration[i]) queued_projections = queued_projections + 3'd1;
    end
  end

  logic [2:0] stage_valid;              // issue register, stages 0 and 1
  logic [2:0] stage_cov;
  logic [2:0] stage_reads;
  logic [2:0] stage_needs_held;
  logic [2:0] stage_bypass;
  logic [2:0] stage_tail;
  logic [1:0] stage_x_select [3];
  logic [1:0] stage_x_route [3];
  logic [2:0] stage_pattern [3];
  logic [3:0] read_sampled;
  logic       rq_started;               // R Q past its first operation

  assign stage_valid = {u_sequencer.u_op_pipeline.valid[1:0], u_sequencer.issue_valid};
  assign stage_x_select[0] = u_sequencer.issue_x_select;
  assign stage_x_route[0] = u_sequencer.issue_x_route;
  assign stage_pattern[0] = u_sequencer.issue_group_pattern;

  for (genvar s = 0; s < 2; s++) begin : g_stage
    assign stage_x_select[s + 1] = u_sequencer.u_op_pipeline.x_select[s];
    assign stage_x_route[s + 1] = u_sequencer.u_op_pipeline.x_route[s];
    assign stage_pattern[s + 1] = u_sequencer.u_op_pipeline.pattern[s];
  end

  for (genvar s = 0; s < 3; s++) begin : g_stage_terms
    assign stage_cov[s] = stage_valid[s] && stage_x_select[s] == X_COV;
    assign stage_reads[s] = stage_cov[s] && stage_x_route[s] != ROUTE_BYPASS
                            && stage_pattern[s] != PATTERN_THREE_HELD;
    assign stage_needs_held[s] = stage_cov[s] && stage_pattern[s] != 3'd0;
    assign stage_bypass[s] = stage_cov[s] && stage_x_route[s] == ROUTE_BYPASS;
    assign stage_tail[s] = stage_cov[s] && stage_x_route[s] == ROUTE_TAIL;
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank_read
    assign read_sampled[i] = u_cov_store.g_bank[i].read_sampled;
  end

  assign rq_started = state == ITER_RQ
                      && !(u_sequencer.group == 5'd0 && u_sequencer.row == 6'd0 && u_sequencer.vector == 2'd0);
`endif

  // PROPERTY
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (reset);
`ifdef FREE_FRAMES
    assume (cfg_dims == 3'd1 && cfg_iterations == 4'd1 && !wgt_frame_done);
`else
    if (started) begin
      assert (queue_count <= 3'd3);
      assert (queue_write == 2'(queue_read + queue_count[1:0]));
      assert ({2'd0, iteration_open} + queued_iterations + {2'd0, cov_frame_done} + {2'd0, cov_release} <= 3'd1);
      if (iteration_open || queued_iterations != 3'd0 || cov_frame_done) assert (!u_stream_in.cov_ready_q);
      assert ({2'd0, projection_running} + queued_projections + {2'd0, wgt_frame_done}
              + {2'd0, wgt_release != 2'd0} <= {2'd0, weight_full[0]} + {2'd0, weight_full[1]});
      assert (u_sequencer.iteration <= u_sequencer.last_iteration || !iteration_open);
      assert (cov_read == stage_reads[0]);
      assert ((read_sampled != 4'd0) == stage_reads[1]);
      assert (cov_read_new == stage_reads[2]);
      if (u_sequencer.issue_valid && u_sequencer.issue_bypass) assert (u_sequencer.accept);
      if (stage_bypass[1]) assert (stage_tail[0]);
      if (stage_bypass[2]) assert (stage_tail[1]);
      if (rq_started) assert (held_fresh || cov_read_new || read_sampled != 4'd0 || cov_read);
      if (stage_needs_held[0]) assert (held_fresh || cov_read_new || read_sampled != 4'd0);
      if (stage_needs_held[1]) assert (held_fresh || cov_read_new);
      if (stage_needs_held[2]) assert (held_fresh);
    end
`endif
    if (started) begin
      assert (!(cov_write && cov_read));
      if (take_bypass) assert (cov_read_new);
      if (take_group) assert (group_fresh);
      if (take_tail) assert (held_fresh);
    end
  end

endmodule

// DATA PATH
// The covariance store and the former, with every input free except that the
// four facts of the read timing check are assumed. A second set of capture
// registers loads the macro data whenever the real ones do and takes a free
// value in every other cycle, and a second former takes it in place of the
// store's output, with the same controls. In every cycle where a lane takes a
// covariance element, both give the same. The controls leave out the
// lemmas. The every-cycle control compares the store's output in every cycle
// instead, and must fail. Held values do show there, from reset on and after
// the last read of a burst.
//
// Scan shift is not functional operation, so scan_en is low out of reset. In
// shift the gates would reload the held elements from captures that hold, and
// the second set cannot follow that.
module cov_path_check (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_address,
  input  logic         group_load,
  input  logic [2:0]   group_pattern,
  input  logic         take_bypass,
  input  logic         take_group,
  input  logic         take_tail
);

  // COVARIANCE STORE
  logic [127:0] read_data;
  logic         read_new;
  logic [127:0] shadow_read_data;

  cnb_cov_store u_cov_store (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .write         (write),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (read),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_new      (read_new)
  );

  assign shadow_read_data = u_cov_store.shadow_read_data;

  // BEAT FORMERS
  logic [95:0]  group;
  logic [31:0]  tail;
  logic [95:0]  shadow_group;
  logic [31:0]  shadow_tail;

  cnb_beat_former #(.SLOTS(1)) u_former (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .word          (read_data),
    .word_new      (read_new),
    .word_slot     (2'd0),
    .group_load    (group_load),
    .group_pattern (group_pattern),
    .group_slot    (2'd0),
    .group         (group),
    .bypass        (),
    .tail          (tail)
  );

  cnb_beat_former #(.SLOTS(1)) u_shadow_former (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .word          (shadow_read_data),
    .word_new      (read_new),
    .word_slot     (2'd0),
    .group_load    (group_load),
    .group_pattern (group_pattern),
    .group_slot    (2'd0),
    .group         (shadow_group),
    .bypass        (),
    .tail          (shadow_tail)
  );

  logic held_fresh;
  logic group_fresh;

  cov_fresh u_fresh (
    .clk           (clk),
    .reset         (reset),
    .read_new      (read_new),
    .group_load    (group_load),
    .group_pattern (group_pattern),
    .held_fresh    (held_fresh),
    .group_fresh   (group_fresh)
  );

  // ELEMENTS TAKEN
  logic        takes;
  logic [95:0] taken;
  logic [95:0] shadow_taken;

  assign takes = take_bypass || take_group || take_tail;

  always_comb begin
    taken = 96'd0;
    shadow_taken = 96'd0;
    if (take_bypass) begin
      taken = read_data[95:0];
      shadow_taken = shadow_read_data[95:0];
    end
    if (take_group) begin
      taken = taken | group;
      shadow_taken = shadow_taken | shadow_group;
    end
    if (take_tail) begin
      taken = taken | {64'd0, tail};
      shadow_taken = shadow_taken | {64'd0, shadow_tail};
    end
  end

  // PROPERTY
  logic        started = 1'b0;
  logic        checked;
  logic [95:0] compared;
  logic [95:0] shadow_compared;

  always_ff @(posedge clk) started <= 1'b1;

`ifdef EVERY_CYCLE
  assign checked = 1'b1;
  assign compared = read_data[95:0];
  assign shadow_compared = shadow_read_data[95:0];
`else
  assign checked = takes;
  assign compared = taken;
  assign shadow_compared = shadow_taken;
`endif

  always_comb begin
    if (!started) assume (reset);
    if (started) begin
      if (!reset) assume (!scan_en);
      assume (!(write && read));
      if (take_bypass) assume (read_new);
      if (take_group) assume (group_fresh);
      if (take_tail) assume (held_fresh);
`ifndef CONTROL
      for (int i = 0; i < 4; i++) begin
        if (u_cov_store.loaded[i])
          assert (u_cov_store.captured[128*i +: 128] == u_cov_store.shadow_captured[128*i +: 128]);
      end
      if (read_new) assert (u_cov_store.loaded[u_cov_store.bank_captured]);
      if (held_fresh && !reset) assert (u_former.held[0] == u_shadow_former.held[0]);
      if (group_fresh && !reset) assert (group == shadow_group);
`endif
    end
    if (started && checked) assert (compared == shadow_compared);
  end

endmodule

// GATED CAPTURE
// The covariance store alone, with every input free. A capture register
// loaded on the last edge holds the macro data, and one whose gate was not
// meant to open holds its value.
module cov_gate_check (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_address
);

  cnb_cov_store u_cov_store (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .write         (write),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (read),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_data     (),
    .read_new      ()
  );

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (started) begin
      for (int i = 0; i < 4; i++) begin
        if (u_cov_store.loaded[i])
          assert (u_cov_store.captured[128*i +: 128] == u_cov_store.shadow_captured[128*i +: 128]);
        if (!u_cov_store.opened[i])
          assert (u_cov_store.captured[128*i +: 128] == u_cov_store.captured_before[128*i +: 128]);
      end
    end
  end

endmodule
