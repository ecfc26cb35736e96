// Testbench of the normalizer against reference vectors from rsqrt_reference.py and every mantissa input.
module tb_rsqrt;

  localparam int LATENCY = 6;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int SWEEP = 1 << 16;   // x and the 15 bits of Tm below its leading one

  logic        clk;
  logic        reset;
  logic        in_valid;
  logic [39:0] norm;
  logic        out_valid;
  logic [15:0] mantissa;
  logic [4:0]  shift;
  logic        zero;

  logic [40:0] inputs [MAX_CYCLES];
  logic [21:0] expected [MAX_CYCLES];
  logic [31:0] counts [2];
  logic [LATENCY-1:0] valid_model;
  logic [1:0]  recent_inputs;    // in_valid of the last two cycles
  string       directory;
  int          input_count;
  int          result_count;
  int          next_result;
  int          checks = 0;
  int          gap = 0;         // cycles since the last input, 0 before the first
  int          gaps [4] = '{0, 0, 0, 0};  // inputs 1, 2, 3 and more cycles after the previous one
  int          errors = 0;
  logic [5:0]  seed_index;
  logic [15:0] seed_value;
  logic [15:0] seeds [64];

  cnb_rsqrt u_dut (
    .clk(clk),
    .clock_enable(1'b1),
    .reset(reset),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .norm(norm),
    .out_valid(out_valid),
    .mantissa(mantissa),
    .shift(shift),
    .zero(zero)
  );

  cnb_rsqrt_seed u_seed (
    .index(seed_index),
    .seed(seed_value)
  );

  always #5 clk = !clk;

  // NEWTON STEP REFERENCE
  function automatic logic [15:0] newton(logic x, logic [15:0] tm);
    longint y0;
    longint a;
    longint b;
    longint c;
    longint y1;
    y0 = longint'(seeds[{x, tm[14:10]}]);
    a = (y0 * y0) >> 16;
    b = (longint'(tm) * a) >> (15 - x);
    c = b > 196608 ? 0 : 196608 - b;
    y1 = (y0 * c) >> 18;
    return 16'(y1 > 32767 ? 32767 : y1);
  endfunction

  // OUTPUT CHECK
  // Every output cycle is compared with the valid model, and every result with the next expected entry in order.
  task automatic check_outputs();
    logic [21:0] entry;
    if (out_valid !== valid_model[LATENCY-1]) begin
      errors++;
      if (errors < 10) $display("cycle %0t: out_valid %b, expected %b", $time, out_valid, valid_model[LATENCY-1]);
    end
    if (valid_model[LATENCY-1]) begin
      entry = expected[next_result];
      next_result++;
      checks++;
      if (zero !== entry[21] || (!entry[21] && ({shift, mantissa} !== entry[20:0]))) begin
        errors++;
        if (errors < 10) $display("result %0d: zero %b shift %0d mantissa %0d, expected zero %b shift %0d mantissa %0d", next_result - 1, zero, shift, mantissa, entry[21], entry[20:16], entry[15:0]);
      end
    end
  endtask

  task automatic step(logic valid, logic [39:0] value);
    in_valid = valid;
    norm = value;
    @(posedge clk);
    recent_inputs = {recent_inputs[0], valid};
    if (valid && !reset && gap > 0) gaps[gap < 4 ? gap - 1 : 3]++;
    gap = valid ? 1 : (gap > 0 ? gap + 1 : 0);
    valid_model = {valid_model[LATENCY-2:0], valid && !reset};
    if (reset) valid_model = '0;
    #1;
    check_outputs();
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/arith/vectors";
    $readmemh({directory, "/rsqrt_counts.hex"}, counts);
    input_count = counts[0];
    result_count = counts[1];
    $readmemh({directory, "/rsqrt_inputs.hex"}, inputs, 0, input_count - 1);
    $readmemh({directory, "/rsqrt_expected.hex"}, expected, 0, result_count - 1);

    clk = 0;
    reset = 1;
    in_valid = 0;
    norm = '0;
    valid_model = '0;
    recent_inputs = '0;
    next_result = 0;
    repeat (8) @(posedge clk);
    #1;
    reset = 0;

    // Vector stream, back to back with idle cycles between
    // The multiplier serves both products of a norm, so no input may come two cycles after another. Idle cycles are put in before such an input.
    for (int i = 0; i < input_count; i++) begin
      while (inputs[i][40] && recent_inputs[1]) step(1'b0, inputs[i][39:0]);
      step(inputs[i][40], inputs[i][39:0]);
    end
    repeat (LATENCY + 2) step(1'b0, 40'h0);

    // Every mantissa input
    // The mantissa depends only on x and Tm, so this covers all of its cases. Inputs come in pairs
    // three cycles apart.
    for (int i = 0; i < 64; i++) begin
      seed_index = 6'(i);
      #1;
      seeds[i] = seed_value;
    end
    for (int i = 0; i < SWEEP; i++) begin
      logic        x;
      logic [15:0] tm;
      x = i[15];
      tm = {1'b1, i[14:0]};
      expected[result_count + i] = {1'b0, 5'd19, newton(x, tm)};
      step(1'b1, {tm, 24'h0} >> !x);
      if (i % 2 == 1) repeat (2) step(1'b0, 40'h0);
    end
    repeat (LATENCY + 2) step(1'b0, 40'h0);

    // A reset with results in flight before and after the multiplier must drop them all
    for (int i = 0; i < LATENCY - 1; i++) begin
      step(i % 4 < 2, 40'(i + 1));
    end
    reset = 1;
    valid_model = '0;
    step(1'b0, 40'h0);
    reset = 0;
    repeat (LATENCY + 2) step(1'b0, 40'h0);

    if (next_result != result_count + SWEEP) begin
      errors++;
      $display("%0d results seen, %0d expected", next_result, result_count + SWEEP);
    end
    $display("inputs 1, 2, 3 and more cycles after the previous one: %0d %0d %0d %0d", gaps[0], gaps[1], gaps[2], gaps[3]);
    if (gaps[0] == 0 || gaps[1] != 0 || gaps[2] == 0 || gaps[3] == 0) begin
      errors++;
      $display("stimulus misses a legal input spacing or has an illegal one");
    end
    if (result_count == 0) begin
      errors++;
      $display("no reference vectors read from %s", directory);
    end

    $display("tb_rsqrt: %0d results checked, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "tb_rsqrt FAILED");
    $display("tb_rsqrt PASSED");
    $finish;
  end

endmodule
