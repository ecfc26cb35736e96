`timescale 1ns / 1ps

module clock_gate_tb;

  // CONSTANTS
  localparam logic [5:0] NODE = 6'h15;
  localparam int COV_BEATS = 1024;
  localparam int WGT_BEATS = 256;
  localparam int IDLE_CYCLES = 400;               // least length of each idle window
  localparam longint WATCHDOG_CYCLES = 40000;

  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_RESIDUAL_MIN = 8'h02;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h03;

  // frames of the common pools, as in the workload run of the bench
  localparam int COV_MIX_A = 0;
  localparam int WGT_FIRST = 0;
  localparam int PROJECTIONS = 2;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clocks_on = 1'b1;
  longint core_edge = 0;

  initial begin
    while (clocks_on) begin
      #0.471 core_clk = 1'b1;
      #0.470 core_clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges never meet the core's.
  initial begin
    #3.3;
    while (clocks_on) begin
      ring_clk = 1'b1;
      #4.0;
      ring_clk = 1'b0;
      #4.0;
    end
  end

  always @(posedge core_clk) core_edge <= core_edge + 1;

  // DESIGN
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] cov_tdata = '0;
  logic         cov_tvalid = 1'b0;
  logic         cov_tlast = 1'b0;
  wire          cov_tready;
  logic [127:0] wgt_tdata = '0;
  logic         wgt_tvalid = 1'b0;
  logic         wgt_tlast = 1'b0;
  wire          wgt_tready;
  wire  [127:0] out_tdata;
  wire          out_tvalid;
  wire          out_tlast;
  logic         out_tready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire          ring_out_irq;
  logic         scan_en = 1'b0;
  wire  [16:0]  scan_out;

  cnb dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .cov_tdata      (cov_tdata),
    .cov_tvalid     (cov_tvalid),
    .cov_tlast      (cov_tlast),
    .cov_tready     (cov_tready),
    .wgt_tdata      (wgt_tdata),
    .wgt_tvalid     (wgt_tvalid),
    .wgt_tlast      (wgt_tlast),
    .wgt_tready     (wgt_tready),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tready     (out_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_node   (NODE),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_irq   (ring_out_irq),
    .scan_en        (scan_en),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // CASE DATA
  logic [127:0] cov_pool [0:16 * COV_BEATS - 1];
  logic [127:0] wgt_pool [0:16 * WGT_BEATS - 1];
  logic [127:0] out_mem [0:32767];
  logic [31:0]  configs [0:127];

  // ERRORS
  int errors = 0;
  string phase = "reset";

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR [%s] core edge %0d: %s", phase, core_edge, message);
  endtask

  // Stopping both clocks ends the simulation once the current time step is done.
  task automatic finish_test();
    if (!clocks_on) return;
    if (errors == 0) $display("CLOCK GATE PASS");
    else $display("CLOCK GATE FAIL (%0d errors)", errors);
    clocks_on = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (core_edge >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d core cycles", WATCHDOG_CYCLES));
      finish_test();
    end
  end

  // GATES
  // Indices: the three lanes' unit gates, the normalizer's and the output
  // FIFO's, then nine group gates in each lane, the FIFO entries, the memory
  // captures, the word slots and spill, the rounded value, the normalizer
  // input stage, and the beat formers' group and held element gates.
  localparam int LANES = 3;
  localparam int LANE_GATE = 0;
  localparam int NORMALIZER_GATE = 3;
  localparam int OUTPUT_GATE = 4;
  localparam int LANE_GROUP_GATE = 5;             // 9 per lane: coef 0 to 3, scale, hold, operand, sum, result
  localparam int ENTRY_GATE = 32;
  localparam int COV_GATE = 35;
  localparam int WGT_GATE = 39;
  localparam int BASIS_GATE = 41;
  localparam int SLOT_GATE = 42;
  localparam int SPILL_GATE = 46;
  localparam int VALUE_GATE = 47;
  localparam int INPUT_GATE = 48;
  localparam int FORMER_GATE = 49;                // covariance, weight, basis
  localparam int COV_HELD_GATE = 52;
  localparam int WGT_HELD_GATE = 53;
  localparam int BASIS_HELD_GATE = 54;            // vector slots 0 to 3
  localparam int GATES = 58;

  string gate_names [GATES];
  int    unit_gate [GATES];                       // unit gate whose enable is ANDed into this one, -1 for none

  initial begin
    static string groups [5] = '{"scale", "hold", "operand", "sum", "result"};
    static string paths [3] = '{"cov", "weight", "basis"};
    for (int g = 0; g < GATES; g++) unit_gate[g] = -1;
    for (int i = 0; i < LANES; i++) begin
      gate_names[LANE_GATE + i] = $sformatf("g_lane[%0d].u_lane.u_clock_gate", i);
      for (int k = 0; k < 4; k++)
        gate_names[LANE_GROUP_GATE + 9 * i + k] = $sformatf("g_lane[%0d].u_lane.g_coef[%0d].u_clock_gate", i, k);
      for (int k = 0; k < 5; k++)
        gate_names[LANE_GROUP_GATE + 9 * i + 4 + k] = $sformatf("g_lane[%0d].u_lane.u_%s_clock_gate", i, groups[k]);
      for (int k = 0; k < 9; k++) unit_gate[LANE_GROUP_GATE + 9 * i + k] = LANE_GATE + i;
    end
    for (int i = 0; i < 4; i++) begin
      gate_names[COV_GATE + i] = $sformatf("u_cov_store.g_bank[%0d].u_capture_clock_gate", i);
      gate_names[SLOT_GATE + i] = $sformatf("u_result_beat.g_slot[%0d].u_clock_gate", i);
      gate_names[BASIS_HELD_GATE + i] = $sformatf("u_basis_former.g_held[%0d].u_clock_gate", i);
    end
    gate_names[NORMALIZER_GATE] = "u_rsqrt.u_clock_gate";
    gate_names[OUTPUT_GATE] = "u_stream_out.u_clock_gate";
    for (int k = 0; k < 3; k++) begin
      gate_names[ENTRY_GATE + k] = $sformatf("u_stream_out.g_entry[%0d].u_clock_gate", k);
      unit_gate[ENTRY_GATE + k] = OUTPUT_GATE;
      gate_names[FORMER_GATE + k] = $sformatf("u_%s_former.u_group_clock_gate", paths[k]);
    end
    for (int i = 0; i < 2; i++) gate_names[WGT_GATE + i] = $sformatf("u_weight_store.g_buffer[%0d].u_capture_clock_gate", i);
    gate_names[BASIS_GATE] = "u_basis_store.u_capture_clock_gate";
    gate_names[SPILL_GATE] = "u_result_beat.u_spill_clock_gate";
    gate_names[VALUE_GATE] = "u_coef_round.u_value_clock_gate";
    gate_names[INPUT_GATE] = "u_rsqrt.u_input_clock_gate";
    unit_gate[INPUT_GATE] = NORMALIZER_GATE;
    gate_names[COV_HELD_GATE] = "u_cov_former.g_held[0].u_clock_gate";
    gate_names[WGT_HELD_GATE] = "u_weight_former.g_held[0].u_clock_gate";
    for (int g = 0; g < GATES; g++)
      if (gate_names[g] == "") $fatal(1, "gate %0d has no name", g);
  end

  // GATE CLOCKS
  wire [GATES-1:0] gate_clock;
  wire [GATES-1:0] gated_clock;

`define GATE_PINS(index, path) \
  assign gate_clock[index] = path.clk; \
  assign gated_clock[index] = path.gated_clk;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_clock
    `GATE_PINS(LANE_GATE + i, dut.g_lane[i].u_lane.u_clock_gate)
    for (genvar k = 0; k < 4; k++) begin : g_coef
      `GATE_PINS(LANE_GROUP_GATE + 9 * i + k, dut.g_lane[i].u_lane.g_coef[k].u_clock_gate)
    end
    `GATE_PINS(LANE_GROUP_GATE + 9 * i + 4, dut.g_lane[i].u_lane.u_scale_clock_gate)
    `GATE_PINS(LANE_GROUP_GATE + 9 * i + 5, dut.g_lane[i].u_lane.u_hold_clock_gate)
    `GATE_PINS(LANE_GROUP_GATE + 9 * i + 6, dut.g_lane[i].u_lane.u_operand_clock_gate)
    `GATE_PINS(LANE_GROUP_GATE + 9 * i + 7, dut.g_lane[i].u_lane.u_sum_clock_gate)
    `GATE_PINS(LANE_GROUP_GATE + 9 * i + 8, dut.g_lane[i].u_lane.u_result_clock_gate)
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot_clock
    `GATE_PINS(COV_GATE + i, dut.u_cov_store.g_bank[i].u_capture_clock_gate)
    `GATE_PINS(SLOT_GATE + i, dut.u_result_beat.g_slot[i].u_clock_gate)
    `GATE_PINS(BASIS_HELD_GATE + i, dut.u_basis_former.g_held[i].u_clock_gate)
  end

  for (genvar k = 0; k < 3; k++) begin : g_entry_clock
    `GATE_PINS(ENTRY_GATE + k, dut.u_stream_out.g_entry[k].u_clock_gate)
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer_clock
    `GATE_PINS(WGT_GATE + i, dut.u_weight_store.g_buffer[i].u_capture_clock_gate)
  end

  `GATE_PINS(NORMALIZER_GATE, dut.u_rsqrt.u_clock_gate)
  `GATE_PINS(OUTPUT_GATE, dut.u_stream_out.u_clock_gate)
  `GATE_PINS(BASIS_GATE, dut.u_basis_store.u_capture_clock_gate)
  `GATE_PINS(SPILL_GATE, dut.u_result_beat.u_spill_clock_gate)
  `GATE_PINS(VALUE_GATE, dut.u_coef_round.u_value_clock_gate)
  `GATE_PINS(INPUT_GATE, dut.u_rsqrt.u_input_clock_gate)
  `GATE_PINS(FORMER_GATE, dut.u_cov_former.u_group_clock_gate)
  `GATE_PINS(FORMER_GATE + 1, dut.u_weight_former.u_group_clock_gate)
  `GATE_PINS(FORMER_GATE + 2, dut.u_basis_former.u_group_clock_gate)
  `GATE_PINS(COV_HELD_GATE, dut.u_cov_former.g_held[0].u_clock_gate)
  `GATE_PINS(WGT_HELD_GATE, dut.u_weight_former.g_held[0].u_clock_gate)

`undef GATE_PINS

  int gated_edges [GATES];
  int counted_edges [GATES];

  initial begin
    for (int g = 0; g < GATES; g++) begin
      gated_edges[g] = 0;
      counted_edges[g] = 0;
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : g_edge_count
    always @(posedge gated_clock[g]) gated_edges[g]++;
  end

  // MEMORY MACROS
  // Each macro's chip enable is checked against the bank or buffer decode of
  // its store's ports, and a capture loads exactly one edge after a read of
  // its own macro without a write. A wrong decode keeps a macro and its
  // capture busy without changing any result.
  localparam int COV_MACRO = 0;
  localparam int WGT_MACRO = 4;
  localparam int BASIS_MACRO = 6;
  localparam int MACROS = 7;

  string macro_names [MACROS];

  initial begin
    for (int i = 0; i < 4; i++) macro_names[COV_MACRO + i] = $sformatf("u_cov_store.g_bank[%0d].u_sram", i);
    for (int i = 0; i < 2; i++) macro_names[WGT_MACRO + i] = $sformatf("u_weight_store.g_buffer[%0d].u_sram", i);
    macro_names[BASIS_MACRO] = "u_basis_store.u_sram";
  end

  wire [MACROS-1:0] macro_enable;
  wire [MACROS-1:0] port_write;
  wire [MACROS-1:0] port_read;

  for (genvar i = 0; i < 4; i++) begin : g_cov_macro
    assign macro_enable[COV_MACRO + i] = dut.u_cov_store.g_bank[i].u_sram.u_macro.ce_in;
    assign port_write[COV_MACRO + i] = dut.u_cov_store.write && dut.u_cov_store.write_bank == 2'(i);
    assign port_read[COV_MACRO + i] = dut.u_cov_store.read && dut.u_cov_store.read_bank == 2'(i);
  end

  for (genvar i = 0; i < 2; i++) begin : g_wgt_macro
    assign macro_enable[WGT_MACRO + i] = dut.u_weight_store.g_buffer[i].u_sram.u_macro.ce_in;
    assign port_write[WGT_MACRO + i] = dut.u_weight_store.write && dut.u_weight_store.write_buffer == 1'(i);
    assign port_read[WGT_MACRO + i] = dut.u_weight_store.read && dut.u_weight_store.read_buffer == 1'(i);
  end

  assign macro_enable[BASIS_MACRO] = dut.u_basis_store.u_sram.u_macro.ce_in;
  assign port_write[BASIS_MACRO] = dut.u_basis_store.enable && dut.u_basis_store.write;
  assign port_read[BASIS_MACRO] = dut.u_basis_store.enable && !dut.u_basis_store.write;

  bit [MACROS-1:0] captured_read = '0;           // port_read && !port_write on the last edge, cleared by reset
  bit [MACROS-1:0] formed_read = '0;             // the same one edge later, when the formers take the word
  logic [1:0]      captured_slot = '0;           // basis address bits 5:4 with those reads
  logic [1:0]      formed_slot = '0;
  int macro_errors [MACROS];
  int enabled_cycles [MACROS];
  int disabled_cycles [MACROS];

  initial begin
    for (int m = 0; m < MACROS; m++) begin
      macro_errors[m] = 0;
      enabled_cycles[m] = 0;
      disabled_cycles[m] = 0;
    end
  end

  task automatic check_macros();
    for (int m = 0; m < MACROS; m++) begin
      if (macro_enable[m] != (port_write[m] || port_read[m])) begin
        errors++;
        macro_errors[m]++;
        if (macro_errors[m] <= 2)
          $display("ERROR [%s] core edge %0d: macro %s enabled %0b, expected %0b from its store's ports", phase,
                   core_edge, macro_names[m], macro_enable[m], port_write[m] || port_read[m]);
      end
      if (macro_enable[m]) enabled_cycles[m]++;
      else disabled_cycles[m]++;
    end
  endtask

  // LOAD TERMS
  // Each group's load term as the specification's clock gating tables give
  // it, read from the unit's ports and the state it names. The memory
  // captures take theirs from the stores' ports, and so do the formers' held
  // elements, one edge later and on the basis path for the vector slot in
  // the read's address. The word slots take the word former table, and a
  // unit gate's term is the unit enable from the sequencer. The gate's own
  // enable net is never read, so a wrong enable expression shows as a
  // difference. The unit enable of a group gate in a lane, the normalizer or
  // the output FIFO and the reset are added at the check.
  //
  // A former register loads at edge 2 for an operation that takes its group
  // from it at edge 3. The formers' own load inputs come from the same
  // decode as their gates, so the terms are read from the lanes' controls,
  // which load on the same edge, and checked after it.
  wire [GATES-1:0] load_term;
  wire [3:0]       lane_slots;                    // slots the word former loads from lanes or the spill
  wire [2:0]       former_taken;                  // lane 0's operation takes the path's former register

  assign lane_slots = dut.u_result_beat.lane_pattern == 2'd0 ? 4'b0111
                    : dut.u_result_beat.lane_pattern == 2'd1 ? 4'b1000 : 4'b1111;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_load
    assign load_term[LANE_GATE + i] = dut.u_sequencer.busy;
    for (genvar k = 0; k < 4; k++) begin : g_coef
      assign load_term[LANE_GROUP_GATE + 9 * i + k] =
        dut.g_lane[i].u_lane.coef_load && dut.g_lane[i].u_lane.coef_load_index == 2'(k);
    end
    assign load_term[LANE_GROUP_GATE + 9 * i + 4] = dut.g_lane[i].u_lane.scale_load;
    assign load_term[LANE_GROUP_GATE + 9 * i + 5] = dut.g_lane[i].u_lane.valid && dut.g_lane[i].u_lane.hold_load;
    assign load_term[LANE_GROUP_GATE + 9 * i + 6] = dut.g_lane[i].u_lane.valid;
    assign load_term[LANE_GROUP_GATE + 9 * i + 7] = dut.g_lane[i].u_lane.valid_stage[2];
    assign load_term[LANE_GROUP_GATE + 9 * i + 8] =
      dut.g_lane[i].u_lane.valid_stage[3] && dut.g_lane[i].u_lane.last_stage[3];
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot_load
    assign load_term[COV_GATE + i] = captured_read[COV_MACRO + i];
    assign load_term[SLOT_GATE + i] = (dut.u_result_beat.lane_load && lane_slots[i]) || dut.u_result_beat.pattern_load
      || (dut.u_result_beat.element_load && dut.u_result_beat.element_slot == 2'(i));
    assign load_term[BASIS_HELD_GATE + i] = formed_read[BASIS_MACRO] && formed_slot == 2'(i);
  end

  for (genvar k = 0; k < 3; k++) begin : g_entry_load
    assign load_term[ENTRY_GATE + k] =
      dut.u_stream_out.beat_valid && dut.u_stream_out.write_pointer_q == 2'(k);
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer_load
    assign load_term[WGT_GATE + i] = captured_read[WGT_MACRO + i];
  end

  assign load_term[NORMALIZER_GATE] = dut.u_sequencer.busy;
  assign load_term[OUTPUT_GATE] = dut.u_sequencer.busy || dut.u_sequencer.output_outstanding;
  assign load_term[BASIS_GATE] = captured_read[BASIS_MACRO];
  assign load_term[SPILL_GATE] = dut.u_result_beat.lane_load
    && (dut.u_result_beat.lane_pattern == 2'd1 || dut.u_result_beat.lane_pattern == 2'd2);
  assign load_term[VALUE_GATE] = dut.u_coef_round.load;
  assign load_term[INPUT_GATE] = dut.u_rsqrt.in_valid;
  assign former_taken[0] = dut.u_sequencer.lane_x_group[0];
  assign former_taken[1] = dut.u_sequencer.lane_x_group[1] || dut.u_sequencer.lane_base_select == 2'd1;
  assign former_taken[2] = dut.u_sequencer.lane_x_group[2] || dut.u_sequencer.lane_y_select[0]
    || dut.u_sequencer.lane_base_select == 2'd2 || dut.u_sequencer.lane_hold_load;
  for (genvar p = 0; p < 3; p++) begin : g_former_load
    assign load_term[FORMER_GATE + p] = dut.u_sequencer.lane_valid && former_taken[p];
  end
  assign load_term[COV_HELD_GATE] = |formed_read[COV_MACRO +: 4];
  assign load_term[WGT_HELD_GATE] = |formed_read[WGT_MACRO +: 2];

  // CYCLE CHECK
  // On every core edge a gate must pass the edge exactly when its load term,
  // ANDed with its unit's enable where it has one, or the core reset is set,
  // and every edge while scan_en is high. The terms are taken late in the low
  // phase, where the gate's latch takes its enable.
  bit checking = 1'b0;
  bit sampled = 1'b0;
  bit expected_edge [GATES];
  bit expected_held [GATES];
  bit expected_test = 1'b0;
  bit expected_reset = 1'b0;
  int gate_errors [GATES];
  int open_cycles [GATES];                        // load term set, out of reset, scan_en low
  int closed_cycles [GATES];                      // load term clear, out of reset, scan_en low
  int held_cycles [GATES];                        // load term set while the unit enable is low
  int work_cycles = 0;
  int idle_cycles = 0;
  int test_cycles = 0;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      gate_errors[g] = 0;
      open_cycles[g] = 0;
      closed_cycles[g] = 0;
      held_cycles[g] = 0;
    end
  end

  always @(negedge core_clk) begin
    int seen;
    bit any_edge;
    if (sampled) begin
      for (int p = 0; p < 3; p++)
        expected_edge[FORMER_GATE + p] = load_term[FORMER_GATE + p] || expected_reset || expected_test;
      any_edge = 1'b0;
      for (int g = 0; g < GATES; g++) begin
        seen = gated_edges[g] - counted_edges[g];
        if (seen != int'(expected_edge[g])) begin
          errors++;
          gate_errors[g]++;
          if (gate_errors[g] <= 2)
            $display("ERROR [%s] core edge %0d: gate %s passed %0d edges, expected %0d", phase, core_edge,
                     gate_names[g], seen, expected_edge[g]);
        end
        if (!expected_test && !expected_reset) begin
          if (expected_edge[g]) open_cycles[g]++;
          else closed_cycles[g]++;
          if (expected_held[g]) held_cycles[g]++;
        end
        any_edge |= expected_edge[g];
      end
      if (expected_test) test_cycles++;
      else if (any_edge) work_cycles++;
      else idle_cycles++;
    end
    for (int g = 0; g < GATES; g++) counted_edges[g] = gated_edges[g];

    #0.4;
    for (int g = 0; g < GATES; g++) begin
      expected_held[g] = unit_gate[g] >= 0 && load_term[g] && !load_term[unit_gate[g]];
      expected_edge[g] = (load_term[g] && !expected_held[g]) || dut.core_reset || scan_en;
    end
    expected_test = scan_en;
    expected_reset = dut.core_reset;
    sampled = checking;

    if (checking) check_macros();
    formed_read = dut.core_reset ? '0 : captured_read;
    formed_slot = captured_slot;
    captured_read = dut.core_reset ? '0 : port_read & ~port_write;
    captured_slot = dut.u_basis_store.address[5:4];
  end

  // CLOCK PINS
  // Every gate takes core_clk, so no register has two gates in series on
  // its clock path. A gate behind a unit gate would pass the same edges and
  // is seen only at its clock pin, which stops while the unit gate is shut.
  int clock_errors [GATES];

  initial for (int g = 0; g < GATES; g++) clock_errors[g] = 0;

  task automatic check_clock_pins();
    for (int g = 0; g < GATES; g++) begin
      if (gate_clock[g] !== core_clk) begin
        errors++;
        clock_errors[g]++;
        if (clock_errors[g] <= 2)
          $display("ERROR [%s] core edge %0d: gate %s clock pin %b while core_clk is %b", phase, core_edge,
                   gate_names[g], gate_clock[g], core_clk);
      end
    end
  endtask

  always @(core_clk) begin
    #0.2;
    if (checking) check_clock_pins();
  end

  // IDLE WINDOWS
  // Independently of any load term, no gate may pass an edge while the
  // block has nothing queued and scan_en is low.
  task automatic expect_idle(input int cycles);
    int start [GATES];
    for (int g = 0; g < GATES; g++) start[g] = gated_edges[g];
    repeat (cycles) @(negedge core_clk);
    for (int g = 0; g < GATES; g++) begin
      if (gated_edges[g] != start[g]) begin
        errors++;
        $display("ERROR [%s] core edge %0d: idle gate %s passed %0d edges in %0d cycles", phase, core_edge,
                 gate_names[g], gated_edges[g] - start[g], cycles);
      end
    end
  endtask

  // RING
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 1'b0, NODE, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
  endtask

  // STREAMS
  task automatic send_cov(input int frame);
    for (int b = 0; b < COV_BEATS; b++) begin
      cov_tvalid = 1'b1;
      cov_tdata = cov_pool[frame * COV_BEATS + b];
      cov_tlast = (b == COV_BEATS - 1);
      while (!cov_tready) @(negedge core_clk);
      @(negedge core_clk);
    end
    cov_tvalid = 1'b0;
    cov_tlast = 1'b0;
  endtask

  task automatic send_wgt(input int frame);
    for (int b = 0; b < WGT_BEATS; b++) begin
      wgt_tvalid = 1'b1;
      wgt_tdata = wgt_pool[frame * WGT_BEATS + b];
      wgt_tlast = (b == WGT_BEATS - 1);
      while (!wgt_tready) @(negedge core_clk);
      @(negedge core_clk);
    end
    wgt_tvalid = 1'b0;
    wgt_tlast = 1'b0;
  endtask

  // OUTPUT
  // Back-pressure holds out_tready low for 11 of every 17 cycles, so the
  // FIFO fills and every store entry takes beats.
  int out_count = 0;
  bit backpressure = 1'b0;

  always @(posedge core_clk) begin
    #0.1 out_tready = !backpressure || core_edge % 17 >= 11;
  end

  // A beat valid at a falling edge moves on the next rising edge.
  always @(negedge core_clk) begin
    if (out_tvalid && out_tready) begin
      if (out_count >= PROJECTIONS * WGT_BEATS) fail($sformatf("unexpected output beat %h", out_tdata));
      else if (out_tdata != out_mem[out_count] || out_tlast != (out_count % WGT_BEATS == WGT_BEATS - 1))
        fail($sformatf("output beat %0d: expected %h, seen %h last %0b", out_count, out_mem[out_count],
                       out_tdata, out_tlast));
      out_count++;
    end
  end

  // UNIT ENABLES LOW
  // The sequencer never issues work to a stopped unit, so a group gate that
  // lost the unit enable from its own enable would pass the whole run. While
  // the block is idle, every load term of the lanes, the normalizer and the
  // FIFO entries is forced on at the unit's ports and state, cycling through
  // the coefficient indices and write pointers. The forced loads break the
  // units' input rules, so the design's own checks are off from the window
  // to the end of the core reset after it.
  localparam int HOLD_CYCLES = 48;

  bit         force_loads = 1'b0;
  logic [1:0] forced_index = '0;
  logic [1:0] forced_entry = '0;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_force
    always @(force_loads) begin
      if (force_loads) begin
        force dut.g_lane[i].u_lane.valid = 1'b1;
        force dut.g_lane[i].u_lane.hold_load = 1'b1;
        force dut.g_lane[i].u_lane.coef_load = 1'b1;
        force dut.g_lane[i].u_lane.coef_load_index = forced_index;
        force dut.g_lane[i].u_lane.scale_load = 1'b1;
        force dut.g_lane[i].u_lane.valid_stage = 4'b1111;
        force dut.g_lane[i].u_lane.last_stage = 4'b1111;
      end else begin
        release dut.g_lane[i].u_lane.valid;
        release dut.g_lane[i].u_lane.hold_load;
        release dut.g_lane[i].u_lane.coef_load;
        release dut.g_lane[i].u_lane.coef_load_index;
        release dut.g_lane[i].u_lane.scale_load;
        release dut.g_lane[i].u_lane.valid_stage;
        release dut.g_lane[i].u_lane.last_stage;
      end
    end
  end

  always @(force_loads) begin
    if (force_loads) begin
      force dut.u_rsqrt.in_valid = 1'b1;
      force dut.u_stream_out.beat_valid = 1'b1;
      force dut.u_stream_out.write_pointer_q = forced_entry;
    end else begin
      release dut.u_rsqrt.in_valid;
      release dut.u_stream_out.beat_valid;
      release dut.u_stream_out.write_pointer_q;
    end
  end

  task automatic hold_units();
    @(negedge core_clk);
    #0.1 force_loads = 1'b1;
    fork
      expect_idle(HOLD_CYCLES);
      for (int c = 1; c < HOLD_CYCLES; c++) begin
        @(negedge core_clk);
        #0.1;
        forced_index = 2'(c % 4);
        forced_entry = 2'(c % 3);
      end
    join
    #0.1 force_loads = 1'b0;
  endtask

  // MAIN
  initial begin
    $readmemh("tests/cases/common/cov.hex", cov_pool);
    $readmemh("tests/cases/common/wgt.hex", wgt_pool);
    $readmemh("tests/cases/workload/out.hex", out_mem);
    $readmemh("tests/cases/workload/cfg.hex", configs);

    // Both resets for six ring cycles, above the least of 32 core and 4 ring
    // cycles. The gates' latches hold no defined value before the first core
    // edges, so the cycle check starts after four.
    repeat (4) @(negedge core_clk);
    checking = 1'b1;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    phase = "idle after reset";
    repeat (8) @(negedge core_clk);
    expect_idle(IDLE_CYCLES);

    phase = "configuration";
    ring_write(REG_CONFIG, configs[0]);
    ring_write(REG_RESIDUAL_MIN, configs[1]);
    ring_write(REG_IRQ_ENABLE, 32'h1);
    repeat (32) @(negedge ring_clk);

    // The gates stay closed while the frame streams in, since no job is queued.
    phase = "covariance frame";
    @(negedge core_clk);
    fork
      send_cov(COV_MIX_A);
      expect_idle(COV_BEATS - 8);
    join

    phase = "iteration";
    while (!ring_out_irq) @(negedge core_clk);
    repeat (50) @(negedge core_clk);

    phase = "idle after iteration";
    expect_idle(IDLE_CYCLES);

    // Two projections, so that both weight buffers are read, the first under
    // back-pressure.
    for (int p = 0; p < PROJECTIONS; p++) begin
      phase = $sformatf("projection %0d", p);
      backpressure = p == 0;
      @(negedge core_clk);
      send_wgt(WGT_FIRST + p);
      while (out_count < (p + 1) * WGT_BEATS) @(negedge core_clk);
      repeat (50) @(negedge core_clk);

      phase = $sformatf("idle after projection %0d", p);
      expect_idle(IDLE_CYCLES);
    end
    backpressure = 1'b0;

    phase = "scan enable";
    @(negedge core_clk);
    #0.2 scan_en = 1'b1;
    repeat (100) @(negedge core_clk);
    #0.2 scan_en = 1'b0;
    repeat (4) @(negedge core_clk);

    phase = "idle after scan enable";
    expect_idle(IDLE_CYCLES);

    // The forced registers keep their values after the release, so a core
    // reset clears them before the last idle window.
    phase = "unit enables low";
    $assertoff(0, dut);
    hold_units();
    phase = "core reset";
    core_rst_n = 1'b0;
    repeat (40) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    $asserton(0, dut);

    phase = "idle after core reset";
    expect_idle(IDLE_CYCLES);

    // Every gate must have been seen open on its load term and closed, and
    // every group gate of a lane, the normalizer or the FIFO with its term set
    // while its unit was stopped, or its check proves nothing.
    phase = "end";
    for (int g = 0; g < GATES; g++) begin
      $display("gate checked %-48s open %5d closed %5d held %3d errors %0d", gate_names[g], open_cycles[g],
               closed_cycles[g], held_cycles[g], gate_errors[g] + clock_errors[g]);
      if (open_cycles[g] == 0 || closed_cycles[g] == 0)
        fail($sformatf("gate %s not exercised: open %0d, closed %0d cycles", gate_names[g], open_cycles[g],
                       closed_cycles[g]));
      if (unit_gate[g] >= 0 && held_cycles[g] == 0)
        fail($sformatf("gate %s never had its load term set while its unit was stopped", gate_names[g]));
    end
    for (int m = 0; m < MACROS; m++) begin
      $display("macro checked %-48s enabled %5d disabled %5d errors %0d", macro_names[m], enabled_cycles[m],
               disabled_cycles[m], macro_errors[m]);
      if (enabled_cycles[m] == 0 || disabled_cycles[m] == 0)
        fail($sformatf("macro %s not exercised: enabled %0d, disabled %0d cycles", macro_names[m],
                       enabled_cycles[m], disabled_cycles[m]));
    end
    $display("cycles checked: %0d with work or reset, %0d idle, %0d with scan_en high",
             work_cycles, idle_cycles, test_cycles);
    if (work_cycles < 5000) fail($sformatf("only %0d cycles with work checked", work_cycles));
    if (idle_cycles < 5 * IDLE_CYCLES) fail($sformatf("only %0d idle cycles checked", idle_cycles));
    if (test_cycles < 100) fail($sformatf("only %0d cycles with scan_en high checked", test_cycles));
    if (out_count != PROJECTIONS * WGT_BEATS)
      fail($sformatf("%0d output beats seen, %0d expected", out_count, PROJECTIONS * WGT_BEATS));
    finish_test();
  end

endmodule
