`timescale 1ns / 1ps

module clock_gate_tb;

  // CONSTANTS
  localparam logic [5:0] NODE = 6'h15;
  localparam int COV_BEATS = 1024;
  localparam int WGT_BEATS = 256;
  localparam int GATES = 5;                       // four lanes, then the normalizer
  localparam int IDLE_CYCLES = 400;               // least length of each idle window
  localparam longint WATCHDOG_CYCLES = 40000;

  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_RESIDUAL_MIN = 8'h02;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h03;

  // frames of the common pools, as in the workload run of the bench
  localparam int COV_MIX_A = 0;
  localparam int WGT_FIRST = 0;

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

  // GATED CLOCK EDGES
  int gated_edges [GATES];
  int counted_edges [GATES];

  initial begin
    for (int g = 0; g < GATES; g++) begin
      gated_edges[g] = 0;
      counted_edges[g] = 0;
    end
  end

  always @(posedge dut.g_lane[0].lane_clk) gated_edges[0]++;
  always @(posedge dut.g_lane[1].lane_clk) gated_edges[1]++;
  always @(posedge dut.g_lane[2].lane_clk) gated_edges[2]++;
  always @(posedge dut.g_lane[3].lane_clk) gated_edges[3]++;
  always @(posedge dut.normalizer_clk) gated_edges[4]++;

  function automatic string gate_name(input int g);
    return g < 4 ? $sformatf("lane %0d clock", g) : "normalizer clock";
  endfunction

  // CYCLE CHECK
  // The lanes and the normalizer have work while the sequencer runs a job,
  // and their flip-flops need edges during reset. A gate must pass exactly
  // the core edges of those cycles, and every edge while scan_en is high.
  // The enable is taken late in the low phase, where the gate latches it.
  bit checking = 1'b0;
  bit sampled = 1'b0;
  bit expected_edge = 1'b0;
  bit expected_test = 1'b0;
  int work_cycles = 0;
  int idle_cycles = 0;
  int test_cycles = 0;

  always @(negedge core_clk) begin
    int seen;
    if (sampled) begin
      for (int g = 0; g < GATES; g++) begin
        seen = gated_edges[g] - counted_edges[g];
        if (seen != int'(expected_edge))
          fail($sformatf("%s passed %0d edges, expected %0d", gate_name(g), seen, expected_edge));
      end
      if (expected_test) test_cycles++;
      else if (expected_edge) work_cycles++;
      else idle_cycles++;
    end
    for (int g = 0; g < GATES; g++) counted_edges[g] = gated_edges[g];

    #0.4;
    expected_edge = dut.u_sequencer.busy || dut.core_reset || scan_en;
    expected_test = scan_en;
    sampled = checking;
  end

  // IDLE WINDOWS
  // Independently of the sequencer's state, no gate may pass an edge while
  // the block has nothing queued and scan_en is low.
  task automatic expect_idle(input int cycles);
    int start [GATES];
    for (int g = 0; g < GATES; g++) start[g] = gated_edges[g];
    repeat (cycles) @(negedge core_clk);
    for (int g = 0; g < GATES; g++) begin
      if (gated_edges[g] != start[g])
        fail($sformatf("%s passed %0d edges in %0d idle cycles", gate_name(g), gated_edges[g] - start[g], cycles));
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
  int out_count = 0;

  // A beat valid at a falling edge moves on the next rising edge.
  always @(negedge core_clk) begin
    if (out_tvalid && out_tready) begin
      if (out_count >= WGT_BEATS) fail($sformatf("unexpected output beat %h", out_tdata));
      else if (out_tdata != out_mem[out_count] || out_tlast != (out_count == WGT_BEATS - 1))
        fail($sformatf("output beat %0d: expected %h, seen %h last %0b", out_count, out_mem[out_count],
                       out_tdata, out_tlast));
      out_count++;
    end
  end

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

    // The lanes stay idle while the frame streams in, since no job is queued.
    phase = "covariance frame";
    @(negedge core_clk);
    fork
      send_cov(COV_MIX_A);
      expect_idle(COV_BEATS - 8);
    join

    phase = "iteration";
    while (!ring_out_irq && errors == 0) @(negedge core_clk);
    repeat (50) @(negedge core_clk);

    phase = "idle after iteration";
    expect_idle(IDLE_CYCLES);

    phase = "projection";
    @(negedge core_clk);
    send_wgt(WGT_FIRST);
    while (out_count < WGT_BEATS && errors == 0) @(negedge core_clk);
    repeat (50) @(negedge core_clk);

    phase = "idle after projection";
    expect_idle(IDLE_CYCLES);

    phase = "scan enable";
    @(negedge core_clk);
    #0.2 scan_en = 1'b1;
    repeat (100) @(negedge core_clk);
    #0.2 scan_en = 1'b0;
    repeat (4) @(negedge core_clk);

    phase = "idle after scan enable";
    expect_idle(IDLE_CYCLES);

    // The cycle check above must have seen each kind of cycle at length.
    phase = "end";
    $display("cycles checked: %0d with work or reset, %0d idle, %0d with scan_en high",
             work_cycles, idle_cycles, test_cycles);
    if (work_cycles < 5000) fail($sformatf("only %0d cycles with work checked", work_cycles));
    if (idle_cycles < 4 * IDLE_CYCLES) fail($sformatf("only %0d idle cycles checked", idle_cycles));
    if (test_cycles < 100) fail($sformatf("only %0d cycles with scan_en high checked", test_cycles));
    if (out_count != WGT_BEATS) fail($sformatf("%0d output beats seen, %0d expected", out_count, WGT_BEATS));
    finish_test();
  end

endmodule
