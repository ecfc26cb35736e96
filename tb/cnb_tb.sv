`timescale 1ns / 1ps

module cnb_tb;

  // CONSTANTS
  localparam logic [5:0] NODE = 6'h15;
  localparam int COV_BEATS = 1024;
  localparam int WGT_BEATS = 256;
  localparam int RECORD = 16;
  localparam int COV_FRAMES = 16;
  localparam int WGT_FRAMES = 16;
  localparam int OUT_BEATS = 32768;
  localparam int RECORDS = 128;
  localparam int CONFIGS = 64;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam longint WATCHDOG_CYCLES = 200000;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_RESIDUAL_MIN = 8'h02;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h03;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_ITERATION_JOBS = 8'h06;
  localparam logic [7:0] REG_PROJECTION_JOBS = 8'h07;
  localparam logic [7:0] REG_COV_FRAME_ERRORS = 8'h08;
  localparam logic [7:0] REG_WGT_FRAME_ERRORS = 8'h09;
  localparam logic [7:0] REG_COEF_SATURATIONS = 8'h0A;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1514;

  // frames of the common pools, numbered as in tests/gen_cases.py
  localparam int COV_MIX_A = 0;
  localparam int COV_MIX_B = 1;
  localparam int COV_STRONG = 2;
  localparam int COV_ZERO = 3;
  localparam int COV_RANK2 = 4;
  localparam int COV_WEAK = 5;
  localparam int COV_MUTED = 6;
  localparam int COV_MIN = 7;
  localparam int COV_MAX = 8;
  localparam int COV_RANK1_10 = 9;
  localparam int COV_RANK1_24 = 10;
  localparam int COV_GRADES = 11;
  localparam int WGT_OVER = 8;
  localparam int WGT_MIN = 9;
  localparam int WGT_MAX = 10;
  localparam int WGT_ZERO = 11;
  localparam int WGT_RANK1_10 = 12;
  localparam int WGT_RANK1_24 = 13;

  // record words beside the eleven registers
  localparam int WORD_IRQ_MAY = 11;
  localparam int WORD_OUT_INDEX = 12;
  localparam int WORD_IRQ_CLEAR = 13;

  localparam int OUT_READY = 0;
  localparam int OUT_BURSTY = 1;
  localparam int OUT_STALL = 2;

  // CLOCKS
  real period_ns = 0.941;
  real core_high_ns = 0.470;
  real core_low_ns = 0.471;
  bit clocks_on = 1'b1;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  longint core_edge = 0;
  longint ring_edge = 0;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    /* verilator lint_off ZERODLY */
    while (clocks_on) begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
    /* verilator lint_on ZERODLY */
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
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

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
  logic         out_tready = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_data;
  wire          ring_out_irq;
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // CASE DATA
  logic [127:0] cov_pool [0:COV_FRAMES * COV_BEATS - 1];
  logic [127:0] wgt_pool [0:WGT_FRAMES * WGT_BEATS - 1];
  logic [127:0] out_mem [0:OUT_BEATS - 1];
  logic [31:0]  records [0:RECORDS * RECORD - 1];
  logic [31:0]  configs [0:2 * CONFIGS - 1];
  string test_name = "";
  int out_total = 0;

  task automatic load_cases(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < RECORDS * RECORD; i++) records[i] = '0;
    $readmemh("tests/cases/common/cov.hex", cov_pool);
    $readmemh("tests/cases/common/wgt.hex", wgt_pool);
    $readmemh({folder, "out.hex"}, out_mem);
    $readmemh({folder, "regs.hex"}, records);
    $readmemh({folder, "cfg.hex"}, configs);
    out_total = int'(records[1]);
    if (records[0] == 0) fail($sformatf("no case files for test '%s' in %s", name, folder));
  endtask

  // ERRORS
  int errors = 0;
  bit finished = 1'b0;
  string first_error = "";
  string phase = "start";
  longint error_deadline = NEVER;
  bit keep_going = 1'b0;

  task automatic fail(input string message);
    if (finished) return;
    $display("ERROR [%s] core edge %0d ring edge %0d: %s", phase, core_edge, ring_edge, message);
    if (errors == 0) begin
      first_error = {"[", phase, "] ", message};
      if (!keep_going) error_deadline = core_edge + 2000;
    end
    errors++;
    if (errors >= 10 && !keep_going) finish_bench();
  endtask

  // Stopping both clocks ends the simulation once the current time step is done.
  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    clocks_on = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (!finished && core_edge >= error_deadline) finish_bench();
    if (!finished && core_edge >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: test still running after %0d core cycles", WATCHDOG_CYCLES));
      finish_bench();
    end
  end

  // OUTPUT STREAM IN CORE RESET
  always @(negedge core_clk) begin
    if (!finished && core_in_reset(core_edge) && out_tlast !== 1'b0)
      fail("out_tlast is not low in core reset");
  end

  // RANDOM NUMBERS
  logic [31:0] cov_rng = 32'h1f2e_3d4c;
  logic [31:0] wgt_rng = 32'h5b6a_7988;
  logic [31:0] out_rng = 32'h0bad_cafe;
  logic [31:0] ring_rng = 32'h7f4a_7c15;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // STREAM STATE
  bit cov_abort = 1'b0;
  bit wgt_abort = 1'b0;
  bit cov_at_last = 1'b0;
  bit wgt_at_last = 1'b0;
  bit release_last = 1'b0;
  int cov_frames_done = 0;
  int wgt_frames_done = 0;
  longint cov_first_edge = 0;
  longint cov_last_edge = 0;
  longint wgt_first_edge = 0;
  longint wgt_last_edge = 0;
  int wgt_good_frames = 0;
  longint wgt_good_edge [0:255];

  // RESETS
  // N and M are the core edges that first sample core_rst_n low and high, P and Q the ring edges.
  longint core_n = 1;
  longint core_m = NEVER;
  longint ring_p = 1;
  longint ring_q = NEVER;
  int core_min_cycles = 35;
  int ring_min_cycles = 4;

  function automatic bit core_in_reset(input longint e);
    return e >= core_n + 2 && e <= core_m + 1;
  endfunction

  // Called on a core_clk falling edge.
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_n = core_edge + 1;
    core_m = NEVER;
  endtask

  task automatic core_reset_release(input bit abort);
    core_rst_n = 1'b1;
    core_m = core_edge + 1;
    if (abort) begin
      cov_abort = 1'b1;
      wgt_abort = 1'b1;
    end
  endtask

  task automatic core_reset_pulse(input int cycles, input bit abort);
    @(negedge core_clk);
    core_reset_assert();
    repeat (cycles) @(negedge core_clk);
    core_reset_release(abort);
  endtask

  // Called on a ring_clk falling edge.
  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_p = ring_edge + 1;
    ring_q = NEVER;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_q = ring_edge + 1;
  endtask

  // Both resets change on the same core_clk falling edges. The pulse starts just after a ring_clk
  // falling edge, so at 0.941 ns neither change meets a ring_clk rising edge, where P or Q could be miscounted.
  task automatic reset_both(input int cycles);
    @(negedge ring_clk);
    @(negedge core_clk);
    core_reset_assert();
    ring_reset_assert();
    repeat (cycles) @(negedge core_clk);
    core_reset_release(1'b0);
    ring_reset_release();
    wait_ring(32);
  endtask

  task automatic wait_core_edge(input longint e);
    while (core_edge + 1 < e) @(negedge core_clk);
    if (core_edge + 1 != e) fail($sformatf("bench reached edge %0d too late for edge %0d", core_edge + 1, e));
  endtask

  // Streams, out_tvalid and the ring outputs must stay low while their domain is in reset.
  always @(negedge core_clk) begin
    if (!finished && core_in_reset(core_edge + 1) && (cov_tready || wgt_tready || out_tvalid))
      fail($sformatf("core reset (N %0d, M %0d): cov_tready %0b wgt_tready %0b out_tvalid %0b before edge %0d",
                     core_n, core_m, cov_tready, wgt_tready, out_tvalid, core_edge + 1));
  end

  // STREAM SOURCES
  // A source is started on a core_clk falling edge and drives its first beat at once.
  task automatic send_cov(input int frame, input int beats, input int last_at, input int gap, input bit hold);
    for (int b = 0; b < beats && !cov_abort; b++) begin
      while (gap > 0 && !cov_abort) begin
        cov_rng = xorshift(cov_rng);
        if (cov_rng % 100 >= gap) break;
        cov_tvalid = 1'b0;
        @(negedge core_clk);
      end
      if (hold && b == beats - 1) begin
        cov_tvalid = 1'b0;
        cov_at_last = 1'b1;
        while (!release_last && !cov_abort) @(negedge core_clk);
        cov_at_last = 1'b0;
      end
      if (cov_abort) break;
      cov_tvalid = 1'b1;
      cov_tdata = cov_pool[frame * COV_BEATS + b % COV_BEATS];
      cov_tlast = (b == last_at);
      while (!cov_tready && !cov_abort) @(negedge core_clk);
      if (cov_abort) break;
      if (b == 0) cov_first_edge = core_edge + 1;
      if (b == beats - 1) cov_last_edge = core_edge + 1;
      @(negedge core_clk);
    end
    cov_tvalid = 1'b0;
    cov_tlast = 1'b0;
    if (!cov_abort) cov_frames_done++;
  endtask

  task automatic send_wgt(input int frame, input int beats, input int last_at, input int gap, input bit hold);
    for (int b = 0; b < beats && !wgt_abort; b++) begin
      while (gap > 0 && !wgt_abort) begin
        wgt_rng = xorshift(wgt_rng);
        if (wgt_rng % 100 >= gap) break;
        wgt_tvalid = 1'b0;
        @(negedge core_clk);
      end
      if (hold && b == beats - 1) begin
        wgt_tvalid = 1'b0;
        wgt_at_last = 1'b1;
        while (!release_last && !wgt_abort) @(negedge core_clk);
        wgt_at_last = 1'b0;
      end
      if (wgt_abort) break;
      wgt_tvalid = 1'b1;
      wgt_tdata = wgt_pool[frame * WGT_BEATS + b % WGT_BEATS];
      wgt_tlast = (b == last_at);
      while (!wgt_tready && !wgt_abort) @(negedge core_clk);
      if (wgt_abort) break;
      if (b == 0) wgt_first_edge = core_edge + 1;
      if (b == beats - 1) wgt_last_edge = core_edge + 1;
      @(negedge core_clk);
    end
    wgt_tvalid = 1'b0;
    wgt_tlast = 1'b0;
    if (!wgt_abort) begin
      wgt_frames_done++;
      if (beats == WGT_BEATS && last_at == WGT_BEATS - 1) begin
        wgt_good_edge[wgt_good_frames % 256] = wgt_last_edge;
        wgt_good_frames++;
      end
    end
  endtask

  task automatic cov_frame(input int frame);
    send_cov(frame, COV_BEATS, COV_BEATS - 1, 0, 1'b0);
  endtask

  task automatic wgt_frame(input int frame);
    send_wgt(frame, WGT_BEATS, WGT_BEATS - 1, 0, 1'b0);
  endtask

  // Both last beats are offered on one falling edge, so both move on the same rising edge.
  task automatic release_both_last();
    while (!(cov_at_last && wgt_at_last)) @(negedge core_clk);
    release_last = 1'b1;
    @(negedge core_clk);
    release_last = 1'b0;
  endtask

  // OUTPUT SINK
  int out_mode = OUT_READY;
  int out_run = 0;
  int out_count = 0;
  longint out_last_edge = 0;
  bit out_waiting = 1'b0;
  logic [127:0] out_held_data = '0;
  logic out_held_last = 1'b0;
  bit measure_on = 1'b0;
  longint beam_end_edge = 0;
  longint projection_max = 0;

  function automatic string beat_place(input int index);
    return $sformatf("output beat %0d (subband %0d beam %0d beat %0d, elements %0d to %0d)",
                     index, index / WGT_BEATS, (index % WGT_BEATS) / 16, index % 16,
                     4 * (index % 16), 4 * (index % 16) + 3);
  endfunction

  task automatic accept_output(input longint e);
    logic [127:0] expected;
    bit expected_last;
    longint start;
    int sub;
    if (out_count >= out_total) begin
      fail($sformatf("unexpected output beat %h (last %0b) on edge %0d, %0d beats expected in all",
                     out_tdata, out_tlast, e, out_total));
      out_count++;
      return;
    end
    expected = out_mem[out_count];
    expected_last = (out_count % WGT_BEATS == WGT_BEATS - 1);
    if (out_tdata != expected || out_tlast != expected_last)
      fail($sformatf("%s on edge %0d: expected %h last %0b, seen %h last %0b",
                     beat_place(out_count), e, expected, expected_last, out_tdata, out_tlast));
    if (out_count % 16 == 15) begin
      sub = out_count / WGT_BEATS;
      start = beam_end_edge;
      if (out_count % WGT_BEATS == 15 && wgt_good_edge[sub % 256] > start) start = wgt_good_edge[sub % 256];
      if (measure_on && e - start > projection_max) projection_max = e - start;
      beam_end_edge = e;
    end
    out_last_edge = e;
    out_count++;
  endtask

  always @(negedge core_clk) begin
    if (!finished) begin
      case (out_mode)
        OUT_READY: out_tready = 1'b1;
        OUT_STALL: out_tready = 1'b0;
        default: begin
          if (out_run == 0) begin
            out_rng = xorshift(out_rng);
            out_tready = out_rng[0];
            out_run = out_rng[0] ? 1 + int'(out_rng[15:8]) % 100 : 1 + int'(out_rng[23:16]) % 160;
          end
          out_run--;
        end
      endcase

      // A waiting beat must stay as it is unless a core reset intervenes.
      if (out_waiting && core_rst_n && core_edge > core_m + 2) begin
        if (!out_tvalid || out_tdata != out_held_data || out_tlast != out_held_last)
          fail($sformatf("waiting output beat changed: was %h last %0b, now valid %0b %h last %0b",
                         out_held_data, out_held_last, out_tvalid, out_tdata, out_tlast));
      end

      if (core_edge >= 2 && out_tvalid && out_tready) accept_output(core_edge + 1);
      out_waiting = core_edge >= 2 && out_tvalid && !out_tready;
      out_held_data = out_tdata;
      out_held_last = out_tlast;
    end
  end

  task automatic wait_outputs(input int count);
    longint limit;
    limit = core_edge + 200000;
    while (out_count < count && core_edge < limit) @(negedge core_clk);
    if (out_count < count) fail($sformatf("timeout: %0d output beats seen, %0d expected", out_count, count));
  endtask

  // RING
  // What each ring edge sampled, kept for the output one cycle later.
  logic ring_check = 1'b0;
  logic [31:0] ring_expect = '0;
  logic        seen_valid  [0:3];
  logic [47:0] seen_data   [0:3];
  logic        seen_check  [0:3];
  logic [31:0] seen_expect [0:3];

  initial begin
    for (int i = 0; i < 4; i++) begin
      seen_valid[i] = 1'b0;
      seen_data[i] = '0;
      seen_check[i] = 1'b0;
      seen_expect[i] = '0;
    end
  end

  always @(posedge ring_clk) begin
    int slot;
    slot = int'((ring_edge + 1) % 4);
    seen_valid[slot] <= ring_in_valid;
    seen_data[slot] <= ring_in_data;
    seen_check[slot] <= ring_check;
    seen_expect[slot] <= ring_expect;
  end

  // Checked after each rising edge r, against the packet sampled on edge r-1.
  always @(negedge ring_clk) begin
    longint r;
    int slot;
    logic [47:0] packet;
    logic [47:0] expected;
    r = ring_edge;
    slot = int'((r + 3) % 4);
    packet = seen_data[slot];
    if (!finished && r >= ring_p + 1 && r <= ring_q + 2) begin
      if (ring_out_valid)
        fail($sformatf("ring reset (P %0d, Q %0d): ring_out_valid high after ring edge %0d", ring_p, ring_q, r));
      if (ring_out_irq && r <= ring_q + 1)
        fail($sformatf("ring reset (P %0d, Q %0d): ring_out_irq high after ring edge %0d", ring_p, ring_q, r));
    end else if (!finished && r >= 3) begin
      if (!seen_valid[slot]) begin
        if (ring_out_valid) fail($sformatf("ring_out_valid high with no packet: %h", ring_out_data));
      end else begin
        if (packet[46] || packet[45:40] != NODE) expected = packet;
        else expected = {packet[47], 1'b1, packet[45:32], packet[47] ? packet[31:0] : ring_out_data[31:0]};
        if (!ring_out_valid || ring_out_data != expected)
          fail($sformatf("ring packet %h sampled on ring edge %0d: expected %h one cycle later, seen valid %0b %h",
                         packet, r - 1, expected, ring_out_valid, ring_out_data));
        else if (seen_check[slot] && ring_out_data[31:0] != seen_expect[slot])
          fail($sformatf("ring read of address %h: expected %h, seen %h",
                         packet[39:32], seen_expect[slot], ring_out_data[31:0]));
      end
    end
  end

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, NODE, address, data};
    ring_check = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    result = ring_out_data[31:0];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'd0, data);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic ring_expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected) fail($sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Random packets, one a cycle: requests for other nodes, responses, reads of this node.
  task automatic ring_burst(input int count, input logic [31:0] config_now);
    logic [31:0] r;
    logic [31:0] data;
    logic [5:0] node;
    logic [7:0] address;
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_rng = xorshift(ring_rng);
      r = ring_rng;
      data = xorshift(r ^ 32'h9e37_79b9);
      node = (i % 8 == 0) ? 6'd0 : (i % 8 == 1) ? 6'd63 : r[13:8];
      if (node == NODE) node = node ^ 6'h2a;
      address = r[23:16];
      ring_check = 1'b0;
      ring_expect = '0;
      ring_in_valid = 1'b1;
      case (r[3:0])
        4'd0, 4'd1, 4'd2, 4'd3, 4'd4: ring_in_data = {r[4], 1'b0, node, address, data};
        4'd5, 4'd6, 4'd7: ring_in_data = {r[4], 1'b1, r[5] ? NODE : node, address, data};
        4'd8, 4'd9: begin
          if (address < 8'h0B) address = address + 8'h0B;
          ring_in_data = {1'b0, 1'b0, NODE, address, data};
          ring_check = 1'b1;
        end
        4'd10: begin
          ring_in_data = {1'b0, 1'b0, NODE, REG_CONFIG, data};
          ring_check = 1'b1;
          ring_expect = config_now;
        end
        4'd11: begin
          ring_in_data = {1'b0, 1'b0, NODE, REG_ID, data};
          ring_check = 1'b1;
          ring_expect = records[RECORD + int'(REG_ID)];
        end
        default: ring_in_valid = 1'b0;
      endcase
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_check = 1'b0;
    wait_ring(2);
  endtask

  // Ring reset with a packet offered on every cycle of it; the first packet after it is sampled on Q+2.
  task automatic ring_reset_traffic(input int cycles, input logic [7:0] probe, input logic [31:0] probe_value);
    @(negedge ring_clk);
    ring_reset_assert();
    for (int i = 0; i <= cycles; i++) begin
      if (i == cycles) ring_reset_release();
      ring_in_valid = 1'b1;
      ring_check = 1'b0;
      case (i % 3)
        0: ring_in_data = {1'b1, 1'b0, NODE, REG_CONFIG, 32'h0000_0000};
        1: ring_in_data = {1'b0, 1'b0, NODE, REG_CONFIG, 32'h0000_0000};
        default: ring_in_data = {1'b0, 1'b0, NODE ^ 6'h01, REG_ID, 32'h1234_5678};
      endcase
      @(negedge ring_clk);
    end
    ring_in_data = {1'b1, 1'b0, NODE, REG_IRQ_ENABLE, 32'h0000_000F};
    @(negedge ring_clk);
    ring_in_data = {1'b0, 1'b0, NODE, probe, 32'h0};
    ring_check = 1'b1;
    ring_expect = probe_value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_check = 1'b0;
    @(negedge ring_clk);
    if (!ring_out_valid) fail($sformatf("ring packet sampled on edge Q+2 (%0d) not answered", ring_q + 2));
  endtask

  // CONFIGURATION
  // Transfers to the core are given 32 ring cycles, far more than one handshake needs.
  task automatic apply_config(input int index);
    ring_write(REG_CONFIG, configs[2 * index]);
    ring_write(REG_RESIDUAL_MIN, configs[2 * index + 1]);
    wait_ring(32);
  endtask

  // CONFIG alone, with RESIDUAL_MIN left as it is
  task automatic apply_config_word(input int index);
    ring_write(REG_CONFIG, configs[2 * index]);
    wait_ring(32);
  endtask

  function automatic int config_iterations(input int index);
    int t;
    t = int'(configs[2 * index][7:4]);
    return t == 0 ? 1 : t;
  endfunction

  // REGISTER RECORDS
  // Waits until the design is idle with the recorded job counts, then reads all registers.
  task automatic check_dump(input int index);
    int base;
    int polls;
    logic [31:0] value;
    logic [31:0] iterations;
    logic [31:0] projections;
    logic [31:0] status;
    logic [31:0] irq_status;
    logic [31:0] may;
    logic [31:0] clear;
    bit irq_expected;
    base = index * RECORD;
    phase = $sformatf("%s record %0d", test_name, index);
    wait_outputs(int'(records[base + WORD_OUT_INDEX]));
    polls = 0;
    forever begin
      ring_read(REG_ITERATION_JOBS, iterations);
      ring_read(REG_PROJECTION_JOBS, projections);
      ring_read(REG_STATUS, status);
      if (iterations == records[base + 6] && projections == records[base + 7] && !status[12]) break;
      polls++;
      if (polls > 3000) begin
        fail($sformatf("timeout: ITERATION_JOBS %0d PROJECTION_JOBS %0d STATUS %h, expected %0d and %0d, idle",
                       iterations, projections, status, records[base + 6], records[base + 7]));
        return;
      end
      wait_ring(4);
    end
    wait_ring(10);
    may = records[base + WORD_IRQ_MAY];
    irq_status = '0;
    for (int a = 0; a <= 10; a++) begin
      ring_read(a[7:0], value);
      if (a == 4) begin
        irq_status = value;
        if (((value ^ records[base + a]) & ~may) != 0)
          fail($sformatf("register %h read %h, expected %h (bits %h free)", a, value, records[base + a], may));
      end else if (value != records[base + a]) begin
        fail($sformatf("register %h read %h, expected %h", a, value, records[base + a]));
      end
    end
    irq_expected = (irq_status & records[base + 3]) != 0;
    if (ring_out_irq != irq_expected)
      fail($sformatf("ring_out_irq %0b with IRQ_STATUS %h and IRQ_ENABLE %h", ring_out_irq, irq_status,
                     records[base + 3]));
    clear = records[base + WORD_IRQ_CLEAR];
    if (clear != 0) begin
      ring_write(REG_IRQ_STATUS, clear);
      wait_ring(3);
      irq_expected = ((irq_status & ~clear) & records[base + 3]) != 0;
      if (ring_out_irq != irq_expected)
        fail($sformatf("ring_out_irq %0b after writing %h to IRQ_STATUS %h (IRQ_ENABLE %h)", ring_out_irq, clear,
                       irq_status, records[base + 3]));
    end
  endtask

  task automatic wait_idle_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // START
  task automatic start_bench();
    phase = $sformatf("%s start", test_name);
    wait_ring(6);
    ring_reset_release();
    @(negedge core_clk);
    core_reset_release(1'b0);
    wait_ring(30);
    check_dump(1);
  endtask

  function automatic int min_core_cycles();
    int cycles;
    cycles = $rtoi(32.0 / period_ns);
    if (cycles * period_ns < 32.0) cycles++;
    return cycles > 32 ? cycles : 32;
  endfunction

  function automatic int min_ring_cycles();
    int cycles;
    cycles = $rtoi(32.0 * period_ns / 8.0);
    if (cycles * 8.0 < 32.0 * period_ns) cycles++;
    return cycles > 4 ? cycles : 4;
  endfunction

  // TESTS
  int lanes = 0;
  longint iteration_cycles = 0;

  task automatic test_workload();
    logic [31:0] id;
    longint limit;
    start_bench();
    ring_read(REG_ID, id);
    lanes = int'(id[15:8]);
    apply_config(0);
    ring_write(REG_IRQ_ENABLE, 32'h1);

    // one iteration on idle lanes
    phase = "workload iteration";
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    limit = core_edge + 100000;
    while (!ring_out_irq && core_edge < limit) @(negedge core_clk);
    if (!ring_out_irq) fail("no iteration-done interrupt");
    iteration_cycles = (core_edge - cov_last_edge) / longint'(config_iterations(0));
    check_dump(2);

    // back-to-back subbands, out_tready held high
    phase = "workload projection";
    out_mode = OUT_READY;
    measure_on = 1'b1;
    @(negedge core_clk);
    for (int w = 0; w < 4; w++) wgt_frame(w);
    check_dump(3);
    measure_on = 1'b0;

    // gaps on the inputs, back-pressure on the output
    phase = "workload random";
    apply_config(1);
    out_mode = OUT_BURSTY;
    @(negedge core_clk);
    send_wgt(4, WGT_BEATS, WGT_BEATS - 1, 30, 1'b0);
    send_cov(COV_MIX_B, COV_BEATS, COV_BEATS - 1, 20, 1'b0);
    for (int w = 5; w < 8; w++) send_wgt(w, WGT_BEATS, WGT_BEATS - 1, 30, 1'b0);
    check_dump(4);
    out_mode = OUT_READY;

    $display("FIGURE projection_cycles %0d", projection_max);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // R1 and R5: B waits behind A, A iterates three times on its own matrix
  task automatic test_review_order();
    int cov_base;
    int wgt_base;
    int out_base;
    longint b_first;
    longint p0_last;
    start_bench();
    apply_config(0);
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    check_dump(2);

    phase = "review_order A and B";
    apply_config_word(1);
    cov_base = cov_frames_done;
    wgt_base = wgt_frames_done;
    out_base = out_count;
    b_first = 0;
    p0_last = 0;
    @(negedge core_clk);
    fork
      wgt_frame(0);
      begin
        while (wgt_frames_done < wgt_base + 1) @(negedge core_clk);
        cov_frame(COV_MIX_B);
        cov_frame(COV_RANK2);
        b_first = cov_first_edge;
        wgt_frame(2);
      end
      begin
        while (cov_frames_done < cov_base + 1) @(negedge core_clk);
        wgt_frame(1);
      end
      begin
        wait_outputs(out_base + WGT_BEATS);
        p0_last = out_last_edge;
        while (cov_frames_done < cov_base + 1) @(negedge core_clk);
        wait_idle_core(50);
        apply_config(2);
      end
    join
    // A's three passes of R Q read the matrix after P0 ends, one operation a cycle.
    if (b_first <= p0_last + 8192)
      fail($sformatf("covariance B accepted on edge %0d, A could not have finished its reads (P0 ended on %0d)",
                     b_first, p0_last));
    check_dump(3);
  endtask

  // R8, R9 and D = 0
  task automatic test_review_basis();
    int out_base;
    start_bench();
    apply_config(0);
    @(negedge core_clk);
    cov_frame(COV_ZERO);
    check_dump(2);
    apply_config(1);
    @(negedge core_clk);
    cov_frame(COV_RANK2);
    wgt_frame(0);
    check_dump(3);

    phase = "review_basis DIMS";
    apply_config(2);
    out_base = out_count;
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    wgt_frame(1);
    wait_outputs(out_base + 1);
    apply_config(3);
    @(negedge core_clk);
    cov_frame(COV_MIX_B);
    wgt_frame(2);
    check_dump(4);

    phase = "review_basis D=0";
    apply_config(4);
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    wgt_frame(3);
    check_dump(5);
  endtask

  // second review: weak residual, muted antenna, RQ_SHIFT mid-iteration, same-edge tlast, missing tlast
  task automatic test_review_second();
    start_bench();
    apply_config(3);
    @(negedge core_clk);
    cov_frame(COV_WEAK);
    wgt_frame(0);
    check_dump(2);

    phase = "review_second RQ_SHIFT";
    apply_config(1);
    @(negedge core_clk);
    cov_frame(COV_MUTED);
    wgt_frame(1);
    while (core_edge < cov_last_edge + 3000) @(negedge core_clk);
    apply_config(2);
    @(negedge core_clk);
    cov_frame(COV_MIX_B);
    wgt_frame(2);
    check_dump(3);

    phase = "review_second same edge";
    @(negedge core_clk);
    fork
      send_cov(COV_MIX_A, COV_BEATS, COV_BEATS - 1, 0, 1'b1);
      send_wgt(3, WGT_BEATS, WGT_BEATS - 1, 0, 1'b1);
      release_both_last();
    join
    if (cov_last_edge != wgt_last_edge)
      fail($sformatf("bench: last beats moved on edges %0d and %0d", cov_last_edge, wgt_last_edge));
    wgt_frame(4);
    check_dump(4);

    phase = "review_second missing tlast";
    @(negedge core_clk);
    send_wgt(5, WGT_BEATS, -1, 0, 1'b0);
    wgt_frame(6);
    check_dump(5);
  endtask

  // R2 and degenerate data
  task automatic test_numeric();
    start_bench();
    apply_config(0);
    @(negedge core_clk);
    wgt_frame(WGT_MIN);
    wgt_frame(WGT_MAX);
    check_dump(2);
    @(negedge core_clk);
    cov_frame(COV_MIN);
    wgt_frame(WGT_MIN);
    wgt_frame(WGT_MAX);
    check_dump(3);
    @(negedge core_clk);
    cov_frame(COV_MAX);
    wgt_frame(WGT_ZERO);
    wgt_frame(WGT_OVER);
    check_dump(4);

    phase = "numeric strong";
    apply_config(1);
    @(negedge core_clk);
    cov_frame(COV_STRONG);
    wgt_frame(WGT_OVER);
    wgt_frame(0);
    check_dump(5);

    phase = "numeric RQ_SHIFT 0";
    apply_config(2);
    @(negedge core_clk);
    cov_frame(COV_WEAK);
    wgt_frame(1);
    check_dump(6);
  endtask

  task automatic test_framing();
    start_bench();
    apply_config(0);
    phase = "framing covariance";
    @(negedge core_clk);
    send_cov(COV_MIX_A, 700, 699, 0, 1'b0);
    cov_frame(COV_MIX_A);
    wgt_frame(0);
    check_dump(2);
    @(negedge core_clk);
    send_cov(COV_MIX_B, COV_BEATS, -1, 0, 1'b0);
    send_cov(COV_MIX_B, 1, 0, 0, 1'b0);
    cov_frame(COV_MIX_B);
    wgt_frame(1);
    check_dump(3);

    phase = "framing weights";
    @(negedge core_clk);
    send_wgt(2, 100, 99, 0, 1'b0);
    wgt_frame(2);
    send_wgt(3, WGT_BEATS, -1, 0, 1'b0);
    wgt_frame(3);
    check_dump(4);
    @(negedge core_clk);
    wgt_frame(4);
    send_wgt(5, 11, 10, 0, 1'b0);
    wgt_frame(6);
    wgt_frame(7);
    check_dump(5);

    phase = "framing during iteration";
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    send_cov(COV_MIX_B, COV_BEATS - 1, COV_BEATS - 2, 0, 1'b0);
    cov_frame(COV_MIX_B);
    wgt_frame(0);
    check_dump(6);
  endtask

  // Each reset alone in mid-traffic.
  task automatic test_reset_traffic();
    int out_base;
    int wgt_base;
    longint start_edge;
    start_bench();
    apply_config(0);
    ring_write(REG_IRQ_ENABLE, 32'hF);
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    wgt_frame(0);
    check_dump(2);

    phase = "reset_traffic core reset";
    out_base = out_count;
    wgt_base = wgt_frames_done;
    @(negedge core_clk);
    fork
      begin
        wgt_frame(1);
        send_wgt(2, WGT_BEATS, WGT_BEATS - 1, 80, 1'b0);
      end
      begin
        while (wgt_frames_done < wgt_base + 1) @(negedge core_clk);
        cov_frame(COV_MIX_B);
      end
      begin
        wait_outputs(out_base + 100);
        @(negedge core_clk);
        core_reset_assert();
        start_edge = core_edge;
        ring_expect_read(REG_CONFIG, configs[0] & 32'h1FF7, "CONFIG during core reset");
        while (core_edge < start_edge + 40) @(negedge core_clk);
        core_reset_release(1'b1);
      end
    join
    wait_core_edge(core_m + 2);
    cov_abort = 1'b0;
    wgt_abort = 1'b0;
    out_count = out_base + WGT_BEATS;
    fork
      cov_frame(COV_MIX_B);
      wgt_frame(2);
    join
    check_first_beats();
    wgt_frame(3);
    check_dump(3);

    phase = "reset_traffic ring reset";
    out_base = out_count;
    @(negedge core_clk);
    fork
      begin
        wgt_frame(4);
        wgt_frame(5);
      end
      begin
        wait_outputs(out_base + WGT_BEATS);
        wait_ring(10);
        if (!ring_out_irq) fail("no projection-done interrupt before the ring reset");
        wait_outputs(out_base + WGT_BEATS + 60);
        ring_reset_traffic(6, REG_CONFIG, CONFIG_RESET);
      end
    join
    wait_ring(32);
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    wgt_frame(6);
    check_dump(4);
  endtask

  task automatic check_first_beats();
    if (cov_first_edge != core_m + 2 || wgt_first_edge != core_m + 2)
      fail($sformatf("first beats after the core reset moved on edges %0d (cov) and %0d (wgt), expected M+2 = %0d",
                     cov_first_edge, wgt_first_edge, core_m + 2));
  endtask

  // Minimum-length resets, alone and together, with an access on the first edge after each.
  task automatic test_reset_minimum();
    start_bench();
    apply_config(0);
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    wgt_frame(0);
    check_dump(2);

    phase = "reset_minimum core";
    core_reset_pulse(core_min_cycles, 1'b0);
    wait_core_edge(core_m + 2);
    fork
      cov_frame(COV_MIX_B);
      wgt_frame(1);
    join
    check_first_beats();
    wgt_frame(2);
    check_dump(3);

    phase = "reset_minimum ring";
    ring_reset_traffic(ring_min_cycles, REG_CONFIG, CONFIG_RESET);
    wait_ring(32);
    check_dump(4);
    apply_config(0);
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    wgt_frame(3);
    check_dump(5);

    phase = "reset_minimum both";
    fork
      begin
        ring_reset_traffic(ring_min_cycles, REG_CONFIG, CONFIG_RESET);
        apply_config(0);
      end
      begin
        while (ring_rst_n) @(ring_rst_n);
        core_reset_pulse(core_min_cycles, 1'b0);
        wait_core_edge(core_m + 2);
        fork
          cov_frame(COV_MIX_A);
          wgt_frame(4);
        join
        check_first_beats();
      end
    join
    wgt_frame(5);
    check_dump(6);
  endtask

  // Ring reset asserted on each ring cycle around a CONFIG transfer, while an iteration runs.
  task automatic test_sweep_ring();
    int steps;
    int offset;
    steps = 10;
    start_bench();
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    for (int k = 0; k < steps; k++) begin
      offset = k - 2;
      phase = $sformatf("sweep_ring offset %0d", offset);
      @(negedge ring_clk);
      for (int j = (offset < 0 ? offset : 0); j <= offset + ring_min_cycles; j++) begin
        if (j == offset) ring_reset_assert();
        if (j == offset + ring_min_cycles) ring_reset_release();
        ring_check = 1'b0;
        ring_in_valid = (j == 0);
        ring_in_data = {1'b1, 1'b0, NODE, REG_CONFIG, configs[2 * (k + 1)]};
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      @(negedge ring_clk);
      ring_expect_read(REG_CONFIG, CONFIG_RESET, "CONFIG on the first packet after the ring reset");
      wait_ring(32);
      @(negedge core_clk);
      fork
        send_cov(k % 2 == 0 ? COV_MIX_B : COV_MIX_A, COV_BEATS, COV_BEATS - 1, 0, 1'b1);
        begin
          check_dump(2 + k);
          while (!cov_at_last) @(negedge core_clk);
          release_last = 1'b1;
          @(negedge core_clk);
          release_last = 1'b0;
        end
      join
    end
    phase = "sweep_ring end";
    @(negedge core_clk);
    wgt_frame(0);
    check_dump(2 + steps);
  endtask

  // Core reset asserted every nine core cycles across a CONFIG transfer, with a job after each.
  task automatic test_sweep_core();
    int steps;
    int out_base;
    longint reference;
    steps = 12;
    start_bench();
    for (int k = 0; k < steps; k++) begin
      phase = $sformatf("sweep_core step %0d", k);
      out_base = out_count;
      @(negedge ring_clk);
      reference = core_edge;
      fork
        begin
          wait_ring(2);
          ring_in_valid = 1'b1;
          ring_check = 1'b0;
          ring_in_data = {1'b1, 1'b0, NODE, REG_CONFIG, configs[2 * k]};
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
        end
        begin
          @(negedge core_clk);
          while (core_edge < reference + 9 * k) @(negedge core_clk);
          core_reset_assert();
          repeat (core_min_cycles) @(negedge core_clk);
          core_reset_release(1'b0);
        end
      join
      wait_ring(32);
      ring_expect_read(REG_CONFIG, configs[2 * k] & 32'h1FF7, "CONFIG after the core reset");
      @(negedge core_clk);
      cov_frame(COV_MIX_A);
      wgt_frame(k % 8);
      wait_outputs(out_base + WGT_BEATS);
    end
    phase = "sweep_core end";
    check_dump(2);
  endtask

  task automatic test_ring();
    start_bench();
    phase = "ring pass-through";
    ring_burst(64, CONFIG_RESET);

    phase = "ring read-only and unknown";
    ring_write(REG_ID, 32'hFFFF_FFFF);
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    for (int a = 6; a <= 10; a++) ring_write(a[7:0], 32'h1234_5678 ^ a);
    for (int a = 0; a < 8; a++) begin
      logic [7:0] address;
      address = (a == 0) ? 8'h0B : (a == 1) ? 8'h0C : (a == 2) ? 8'h0F : (a == 3) ? 8'h10 :
                (a == 4) ? 8'h3F : (a == 5) ? 8'h80 : (a == 6) ? 8'hC5 : 8'hFF;
      ring_write(address, {24'hA5A5_00, address});
      ring_expect_read(address, 32'h0, "unknown address");
    end
    check_dump(2);

    phase = "ring field masks";
    ring_write(REG_CONFIG, 32'hFFFF_FFFF);
    ring_write(REG_RESIDUAL_MIN, 32'hFFFF_FFFF);
    ring_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_dump(3);

    phase = "ring interrupts";
    apply_config(0);
    ring_write(REG_IRQ_ENABLE, 32'h2);
    @(negedge core_clk);
    wgt_frame(0);
    wait_outputs(WGT_BEATS);
    // The status copy trails the core by at most 6 ring cycles.
    wait_ring(8);
    ring_expect_read(REG_PROJECTION_JOBS, 32'd1, "PROJECTION_JOBS 8 ring cycles after the last output beat");
    if (!ring_out_irq) fail("ring_out_irq low with IRQ_STATUS bit 1 set and enabled");
    check_dump(4);
    ring_write(REG_IRQ_STATUS, 32'h0);
    check_dump(5);
    @(negedge core_clk);
    send_wgt(1, WGT_BEATS, -1, 0, 1'b0);
    check_dump(6);
    ring_write(REG_IRQ_ENABLE, 32'h4);
    wait_ring(3);
    if (!ring_out_irq) fail("ring_out_irq low after enabling the set frame-error bit");
    @(negedge core_clk);
    cov_frame(COV_MIX_A);
    wgt_frame(WGT_OVER);
    check_dump(7);

    phase = "ring during core reset";
    fork
      core_reset_pulse(40, 1'b0);
      begin
        ring_burst(24, configs[0] & 32'h1FF7);
        ring_expect_read(REG_RESIDUAL_MIN, configs[1] & 32'h3F, "RESIDUAL_MIN during core reset");
      end
    join
    check_dump(8);
  endtask

  // Residual test: a rank-one aggressor at RQ_SHIFT 16 and at the reset configuration, then a
  // covariance whose slot 3 is decided by a small coefficient's leak grade, each after a reset of
  // both domains
  task automatic test_residual();
    start_bench();

    phase = "residual rank one RQ_SHIFT 16";
    reset_both(40);
    apply_config_word(0);
    @(negedge core_clk);
    cov_frame(COV_RANK1_10);
    check_dump(2);
    @(negedge core_clk);
    wgt_frame(WGT_RANK1_10);
    check_dump(3);

    phase = "residual rank one reset configuration";
    reset_both(40);
    @(negedge core_clk);
    cov_frame(COV_RANK1_24);
    check_dump(4);
    @(negedge core_clk);
    wgt_frame(WGT_RANK1_24);
    check_dump(5);

    phase = "residual leak grade";
    reset_both(40);
    apply_config(1);
    @(negedge core_clk);
    cov_frame(COV_GRADES);
    check_dump(6);
    @(negedge core_clk);
    wgt_frame(0);
    check_dump(7);
  endtask

  // MAIN
  initial begin
    core_min_cycles = min_core_cycles();
    ring_min_cycles = min_ring_cycles();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    // Diagnosis only: report every error of the run instead of stopping after the first few.
    keep_going = $test$plusargs("keep_going");
    load_cases(test_name);
    phase = test_name;
    if (errors == 0) begin
      case (test_name)
        "workload": test_workload();
        "review_order": test_review_order();
        "review_basis": test_review_basis();
        "review_second": test_review_second();
        "numeric": test_numeric();
        "framing": test_framing();
        "reset_traffic": test_reset_traffic();
        "reset_minimum": test_reset_minimum();
        "sweep_ring": test_sweep_ring();
        "sweep_core": test_sweep_core();
        "ring": test_ring();
        "residual": test_residual();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
    end
    if (!finished) begin
      // Nothing may come out after the last expected beat.
      out_mode = OUT_READY;
      wait_idle_core(300);
      if (out_count != out_total)
        fail($sformatf("%0d output beats seen, %0d expected", out_count, out_total));
      finish_bench();
    end
  end

endmodule
