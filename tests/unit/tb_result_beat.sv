// Testbench for the word former, R Q element and restart pattern loads of the result word.
`timescale 1ps / 1ps

module tb_result_beat;

  localparam int PERIOD = 941;
  localparam int LANES = 3;
  localparam int POOL = 512;

  logic                clk = 1'b0;
  logic                reset = 1'b1;
  logic                test_enable = 1'b0;
  logic                lane_load = 1'b0;
  logic [1:0]          lane_pattern = '0;
  logic [LANES*32-1:0] lane_results = '0;
  logic                element_load = 1'b0;
  logic [1:0]          element_slot = '0;
  logic [31:0]         element = '0;
  logic                pattern_load = 1'b0;
  logic [3:0]          pattern_signs = '0;
  logic                push = 1'b0;
  logic                push_last = 1'b0;
  logic [127:0]        beat;
  logic                beat_valid;
  logic                beat_last;

  always #(PERIOD / 2) clk = ~clk;

  cnb_result_beat #(.LANES(LANES)) dut (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .lane_load     (lane_load),
    .lane_pattern  (lane_pattern),
    .lane_results  (lane_results),
    .element_load  (element_load),
    .element_slot  (element_slot),
    .element       (element),
    .pattern_load  (pattern_load),
    .pattern_signs (pattern_signs),
    .push          (push),
    .push_last     (push_last),
    .beat          (beat),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last)
  );

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // RANDOM DRAWS
  logic [31:0] random_state = 32'h6A09_E667;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(int high, int low);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  // RESULT VECTORS
  logic [31:0] elements [POOL][64];
  int          vectors = 0;

  function automatic int new_vector();
    int vector;
    vector = vectors;
    if (vectors == POOL)
      $fatal(1, "FAIL tb_result_beat: vector pool exhausted");
    vectors++;
    for (int e = 0; e < 64; e++)
      elements[vector][e] = draw();
    return vector;
  endfunction

  function automatic logic [127:0] word_of(int vector, int w);
    return {elements[vector][4*w + 3], elements[vector][4*w + 2], elements[vector][4*w + 1], elements[vector][4*w]};
  endfunction

  // Element i of a restart pattern word is +1/8 or -1/8 on I, zero on Q.
  function automatic logic [127:0] pattern_word(logic [3:0] signs);
    logic [127:0] value;
    for (int i = 0; i < 4; i++)
      value[32*i +: 32] = {16'h0000, signs[i] ? 16'hF000 : 16'h1000};
    return value;
  endfunction

  // Word completed by group g, -1 for none.
  function automatic int word_completed(int g);
    if (g == 21)
      return 15;
    if (g == 20 || g % 4 == 0)
      return -1;
    return 3 * (g / 4) + g % 4 - 1;
  endfunction

  function automatic logic [1:0] lane_pattern_of(int g);
    if (g == 21)
      return 2'd1;
    if (g == 20)
      return 2'd0;
    return 2'(g % 4);
  endfunction

  // SEQUENCER MODEL
  typedef struct {
    bit           reset;
    bit           lane;
    int           lane_vector;
    int           lane_group;
    bit           zero_tail;      // lanes 1 and 2 of group 21 carry zeros, else other values
    bit           element;
    int           element_slot;
    logic [31:0]  element_value;
    bit           pattern;
    logic [3:0]   signs;
    bit           push;
    bit           push_last;
    bit           complete;       // the word is complete after this edge
    logic [127:0] complete_word;
    int           complete_index;
  } cycle_t;

  cycle_t plan[$];
  bit     plant_spill_swap = 1'b0;

  function automatic cycle_t idle_cycle();
    cycle_t c;
    c.reset = 1'b0;
    c.lane = 1'b0;
    c.lane_vector = -1;
    c.lane_group = -1;
    c.zero_tail = 1'b0;
    c.element = 1'b0;
    c.element_slot = 0;
    c.element_value = '0;
    c.pattern = 1'b0;
    c.signs = '0;
    c.push = 1'b0;
    c.push_last = 1'b0;
    c.complete = 1'b0;
    c.complete_word = '0;
    c.complete_index = -1;
    return c;
  endfunction

  function automatic void add_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      plan.push_back(idle_cycle());
  endfunction

  function automatic void add_gap(int percent);
    if (draw_range(99, 0) < percent)
      add_idle(draw_range(3, 1));
  endfunction

  function automatic void add_reset(int cycles);
    cycle_t c;
    c = idle_cycle();
    c.reset = 1'b1;
    for (int i = 0; i < cycles; i++)
      plan.push_back(c);
  endfunction

  // One result vector, a lane load every spacing cycles (the group's last operation).
  function automatic void add_vector(int vector, int spacing, int gap_percent, bit output_words, bit last_beam);
    bit zero_tail;
    zero_tail = draw_range(1, 0) == 1;
    for (int g = 0; g < 22; g++) begin
      cycle_t c;
      int w;
      add_gap(gap_percent);
      add_idle(spacing - 1);
      c = idle_cycle();
      c.lane = 1'b1;
      c.lane_vector = vector;
      c.lane_group = g;
      c.zero_tail = zero_tail;
      w = word_completed(g);
      if (w >= 0) begin
        c.complete = 1'b1;
        c.complete_index = w;
        c.complete_word = word_of(vector, w);
        if (plant_spill_swap && g < 20 && g % 4 == 2)
          c.complete_word[63:0] = {c.complete_word[31:0], c.complete_word[63:32]};
        c.push = output_words;
        c.push_last = last_beam && w == 15;
      end
      plan.push_back(c);
    end
  endfunction

  // R Q: row r's element into slot r mod 4, one row a row_spacing cycles
  function automatic void add_rq_vector(int vector, int row_spacing, bit shuffle);
    for (int w = 0; w < 16; w++) begin
      int order[4];
      for (int i = 0; i < 4; i++)
        order[i] = i;
      if (shuffle)
        for (int i = 3; i > 0; i--) begin
          int j;
          int swap;
          j = draw_range(i, 0);
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      for (int i = 0; i < 4; i++) begin
        cycle_t c;
        add_idle(row_spacing - 1);
        c = idle_cycle();
        c.element = 1'b1;
        c.element_slot = order[i];
        c.element_value = elements[vector][4*w + order[i]];
        if (i == 3) begin
          c.complete = 1'b1;
          c.complete_index = w;
          c.complete_word = word_of(vector, w);
        end
        plan.push_back(c);
      end
    end
  endfunction

  function automatic void add_pattern(logic [3:0] signs, int gap);
    cycle_t c;
    add_idle(gap);
    c = idle_cycle();
    c.pattern = 1'b1;
    c.signs = signs;
    c.complete = 1'b1;
    c.complete_word = pattern_word(signs);
    plan.push_back(c);
  endfunction

  // push and push_last in every combination, no loads
  function automatic void add_push_noise(int cycles);
    for (int i = 0; i < cycles; i++) begin
      cycle_t c;
      c = idle_cycle();
      c.push = draw_range(1, 0) == 1;
      c.push_last = draw_range(1, 0) == 1;
      plan.push_back(c);
    end
  endfunction

  // Cuts the plan at a random cycle after mark, then resets.
  function automatic void cut_and_reset(int mark, int reset_cycles);
    int keep;
    keep = mark + draw_range(plan.size() - mark - 1, 1);
    while (plan.size() > keep)
      void'(plan.pop_back());
    add_reset(reset_cycles);
  endfunction

  // REFERENCE
  // Slots and spill follow the word former table; a slot is compared once it is known.
  bit           slot_known[4] = '{0, 0, 0, 0};
  logic [31:0]  slot_value[4];
  bit           spill_known[2] = '{0, 0};
  logic [31:0]  spill_value[2];
  bit           flags_known = 1'b0;
  bit           valid_expected;
  bit           last_expected;
  bit           word_live = 1'b0;
  logic [127:0] live_word;
  int           live_index;
  bit           live_fresh = 1'b0;
  bit           live_pushed = 1'b0;
  bit           in_reset = 1'b0;
  bit           since_reset = 1'b0;
  int           resets = 0;

  // coverage
  int vector_words[16];
  int rq_words = 0;
  int pattern_words[16];
  int element_slots[4];
  int pushed_words = 0;
  int push_combinations[4];
  int held_checks = 0;
  int words_after_reset = 0;
  int spacings[5];

  initial begin
    for (int i = 0; i < 16; i++) begin
      vector_words[i] = 0;
      pattern_words[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      element_slots[i] = 0;
      push_combinations[i] = 0;
    end
    for (int i = 0; i < 5; i++)
      spacings[i] = 0;
  end

  function automatic logic [31:0] lane_of(input cycle_t c, int l);
    int e;
    e = 3 * c.lane_group + l;
    if (e < 64)
      return elements[c.lane_vector][e];
    return c.zero_tail ? '0 : draw();
  endfunction

  task automatic drive(input cycle_t c);
    reset = c.reset;
    lane_load = c.lane;
    lane_pattern = c.lane ? lane_pattern_of(c.lane_group) : 2'(draw());
    lane_results = {draw(), draw(), draw()};
    if (c.lane)
      for (int l = 0; l < 3; l++)
        lane_results[32*l +: 32] = lane_of(c, l);
    element_load = c.element;
    element_slot = c.element ? 2'(c.element_slot) : 2'(draw());
    element = c.element ? c.element_value : draw();
    pattern_load = c.pattern;
    pattern_signs = c.pattern ? c.signs : 4'(draw());
    push = c.push;
    push_last = c.push ? c.push_last : 1'(draw());
    if (c.reset) begin
      lane_load = 1'(draw());
      element_load = 1'(draw());
      pattern_load = 1'(draw());
      push = 1'(draw());
    end
  endtask

  task automatic check_outputs();
    if (flags_known) begin
      check(beat_valid === valid_expected, $sformatf("beat_valid %b, expected %b", beat_valid, valid_expected));
      check(beat_last === last_expected, $sformatf("beat_last %b, expected %b", beat_last, last_expected));
    end

    for (int i = 0; i < 4; i++)
      if (slot_known[i])
        check(beat[32*i +: 32] === slot_value[i],
              $sformatf("slot %0d: %h, expected %h", i, beat[32*i +: 32], slot_value[i]));

    // a complete word, from its load until the next one
    if (word_live) begin
      check(beat === live_word, $sformatf("%s: %h, expected %h",
                                          live_index < 0 ? "restart pattern word" : $sformatf("word %0d", live_index),
                                          beat, live_word));
      if (!live_fresh)
        held_checks++;
      if (live_pushed) begin
        check(beat_valid === 1'b1, $sformatf("word %0d pushed but beat_valid low", live_index));
        pushed_words++;
      end
    end
    live_fresh = 1'b0;
    live_pushed = 1'b0;
  endtask

  task automatic update_model(input cycle_t c);
    logic [31:0] lanes[3];
    bit          lane_known[3];

    if (c.reset) begin
      for (int i = 0; i < 4; i++)
        slot_known[i] = 1'b0;
      spill_known = '{0, 0};
      flags_known = 1'b1;
      valid_expected = 1'b0;
      last_expected = 1'b0;
      word_live = 1'b0;
      if (!in_reset)
        resets++;
      in_reset = 1'b1;
      since_reset = resets > 1;
      return;
    end
    in_reset = 1'b0;

    valid_expected = c.push;
    last_expected = c.push && c.push_last;
    if (flags_known)
      push_combinations[{c.push, c.push_last}]++;

    if (c.lane || c.element || c.pattern)
      word_live = 1'b0;

    if (c.lane) begin
      for (int l = 0; l < 3; l++) begin
        lane_known[l] = 3 * c.lane_group + l < 64;
        lanes[l] = lane_known[l] ? elements[c.lane_vector][3*c.lane_group + l] : 'x;
      end
      case (lane_pattern_of(c.lane_group))
        2'd0: begin
          for (int i = 0; i < 3; i++) begin
            slot_known[i] = 1'b1;
            slot_value[i] = lanes[i];
          end
        end
        2'd1: begin
          slot_known[3] = 1'b1;
          slot_value[3] = lanes[0];
          spill_known = '{lane_known[1], lane_known[2]};
          spill_value = '{lanes[1], lanes[2]};
        end
        2'd2: begin
          slot_known[0] = spill_known[0];
          slot_value[0] = spill_value[0];
          slot_known[1] = spill_known[1];
          slot_value[1] = spill_value[1];
          for (int i = 2; i < 4; i++) begin
            slot_known[i] = 1'b1;
            slot_value[i] = lanes[i - 2];
          end
          spill_known = '{1, 0};
          spill_value[0] = lanes[2];
        end
        default: begin
          slot_known[0] = spill_known[0];
          slot_value[0] = spill_value[0];
          for (int i = 1; i < 4; i++) begin
            slot_known[i] = 1'b1;
            slot_value[i] = lanes[i - 1];
          end
        end
      endcase
    end

    if (c.element) begin
      slot_known[c.element_slot] = 1'b1;
      slot_value[c.element_slot] = c.element_value;
      element_slots[c.element_slot]++;
    end

    if (c.pattern)
      for (int i = 0; i < 4; i++) begin
        slot_known[i] = 1'b1;
        slot_value[i] = c.complete_word[32*i +: 32];
      end

    if (c.complete) begin
      word_live = 1'b1;
      live_word = c.complete_word;
      live_index = c.complete_index;
      live_fresh = 1'b1;
      live_pushed = c.push;
      if (c.lane)
        vector_words[c.complete_index]++;
      else if (c.element)
        rq_words++;
      else
        pattern_words[c.signs]++;
      if (since_reset)
        words_after_reset++;
    end
  endtask

  task automatic run_plan();
    while (plan.size() > 0) begin
      cycle_t c;
      c = plan.pop_front();
      drive(c);
      @(negedge clk);
      if (!c.reset)
        check_outputs();
      @(posedge clk);
      update_model(c);
      #100;
    end
  endtask

  initial begin
    #20ms;
    $display("FAIL tb_result_beat: timeout");
    $fatal(1, "tb_result_beat timed out");
  end

  // TEST
  initial begin
    plant_spill_swap = $test$plusargs("plant_spill_swap");
    repeat (2) @(posedge clk);
    #100;
    add_reset(4);

    // restart patterns, every sign combination
    for (int signs = 0; signs < 16; signs++)
      add_pattern(4'(signs), signs % 3);

    // scaling and the pass-through: a group every cycle
    for (int n = 0; n < 4; n++) begin
      add_vector(new_vector(), 1, 0, n >= 2, n == 3);
      spacings[1]++;
    end

    // updates of one to four interleaved vectors, with and without port writes between groups
    for (int spacing = 1; spacing <= 4; spacing++)
      for (int n = 0; n < 3; n++) begin
        add_vector(new_vector(), spacing, n * 20, n == 1, n == 1);
        spacings[spacing]++;
      end

    // R Q, rows in order and in any order
    add_rq_vector(new_vector(), 1, 1'b0);
    add_rq_vector(new_vector(), 3, 1'b0);
    add_rq_vector(new_vector(), 2, 1'b1);

    // phases after one another
    add_pattern(4'b1010, 0);
    add_vector(new_vector(), 2, 10, 1'b0, 1'b0);
    add_pattern(4'b0110, 0);
    add_rq_vector(new_vector(), 1, 1'b0);
    add_vector(new_vector(), 1, 0, 1'b1, 1'b1);
    add_push_noise(64);

    // core reset in mid-word, then a whole vector of the same kind
    for (int n = 0; n < 12; n++) begin
      int mark;
      mark = plan.size();
      if (n % 4 == 3)
        add_rq_vector(new_vector(), 1, 1'b0);
      else
        add_vector(new_vector(), n % 4 + 1, 10, 1'b1, 1'b0);
      cut_and_reset(mark, n == 0 ? 34 : draw_range(8, 2));
      if (n % 4 == 3)
        add_rq_vector(new_vector(), 2, 1'b0);
      else
        add_vector(new_vector(), draw_range(4, 1), 10, 1'b1, 1'b1);
    end
    add_idle(3);
    run_plan();

    // every word, sign combination, slot and push combination seen
    for (int i = 0; i < 16; i++) begin
      check(vector_words[i] > 0, $sformatf("word %0d of a vector never checked", i));
      check(pattern_words[i] > 0, $sformatf("restart pattern signs %b never checked", 4'(i)));
    end
    for (int i = 0; i < 4; i++) begin
      check(element_slots[i] > 0, $sformatf("no R Q element into slot %0d", i));
      check(push_combinations[i] > 0, $sformatf("push and push_last %b never driven", 2'(i)));
    end
    for (int i = 1; i <= 4; i++)
      check(spacings[i] > 0, $sformatf("no vector with a group every %0d cycles", i));
    check(rq_words >= 48, "R Q words not checked");
    check(pushed_words > 0 && held_checks > 0, "no pushed or held word checked");
    check(resets >= 13 && words_after_reset >= 12 * 16,
          $sformatf("reset cases not run: %0d resets, %0d words after them", resets, words_after_reset));

    $display("%0d vectors, %0d checks, %0d errors", vectors, checks, errors);
    if (errors == 0)
      $display("PASS tb_result_beat");
    else begin
      $display("FAIL tb_result_beat: %0d errors", errors);
      $fatal(1, "tb_result_beat failed");
    end
    $finish;
  end

endmodule
