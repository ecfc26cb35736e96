// Testbench for the beat former on a one-vector path and on the basis path.
`timescale 1ps / 1ps

module tb_beat_former;

  localparam int PERIOD = 941;

  logic clk = 1'b0;
  logic path_done;
  logic basis_done;
  int   path_errors;
  int   basis_errors;

  always #(PERIOD / 2) clk = ~clk;

  former_check #(.SLOTS(1)) u_path (
    .clk    (clk),
    .done   (path_done),
    .errors (path_errors)
  );

  former_check #(.SLOTS(4)) u_basis (
    .clk    (clk),
    .done   (basis_done),
    .errors (basis_errors)
  );

  initial begin
    #20ms;
    $display("FAIL tb_beat_former: timeout");
    $fatal(1, "tb_beat_former timed out");
  end

  initial begin
    wait (path_done === 1'b1 && basis_done === 1'b1);
    if (path_errors == 0 && basis_errors == 0)
      $display("PASS tb_beat_former");
    else begin
      $display("FAIL tb_beat_former: %0d errors with one slot, %0d with four", path_errors, basis_errors);
      $fatal(1, "tb_beat_former failed");
    end
    $finish;
  end

endmodule

// One former under a sequencer model, checked against the group table.
module former_check #(
  parameter int SLOTS = 1
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int POOL = 1024;

  logic                reset = 1'b1;
  logic                test_enable = 1'b0;
  logic [127:0]        word = '0;
  logic                word_new = 1'b0;
  logic [1:0]          word_slot = '0;
  logic                group_load = 1'b0;
  logic [2:0]          group_pattern = '0;
  logic [1:0]          group_slot = '0;
  logic [95:0]         group;
  logic [95:0]         bypass;
  logic [SLOTS*32-1:0] tail;

  cnb_beat_former #(.SLOTS(SLOTS)) dut (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .word          (word),
    .word_new      (word_new),
    .word_slot     (word_slot),
    .group_load    (group_load),
    .group_pattern (group_pattern),
    .group_slot    (group_slot),
    .group         (group),
    .bypass        (bypass),
    .tail          (tail)
  );

  string name = $sformatf("SLOTS=%0d", SLOTS);
  int    checks = 0;

  initial begin
    done = 1'b0;
    errors = 0;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0t %s: %s", $time, name, message);
    end
  endtask

  // RANDOM DRAWS
  // Each instance has its own xorshift generator, so that its plan does not depend
  // on the order in which the simulator runs the two instances.
  logic [31:0] random_state = 32'h2545_F491 + 32'(SLOTS);

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_range(int high, int low);
    return low + int'(draw() % 32'(high - low + 1));
  endfunction

  // VECTORS
  logic [31:0] elements [POOL][64];
  int          vectors = 0;

  function automatic int new_vector();
    int vector;
    vector = vectors;
    if (vectors == POOL)
      $fatal(1, "FAIL tb_beat_former: vector pool exhausted");
    vectors++;
    for (int e = 0; e < 64; e++) begin
      elements[vector][e] = draw();
      if (elements[vector][e] == '0)
        elements[vector][e] = 32'h0000_0001;
    end
    return vector;
  endfunction

  function automatic logic [31:0] element_of(int vector, int e);
    return e < 64 ? elements[vector][e] : '0;
  endfunction

  function automatic logic [127:0] word_of(int vector, int w);
    return {element_of(vector, 4 * w + 3), element_of(vector, 4 * w + 2),
            element_of(vector, 4 * w + 1), element_of(vector, 4 * w)};
  endfunction

  bit plant_held_position = 1'b0;

  // Lane l of group g takes element 3g + l, with zeros past element 63.
  function automatic logic [95:0] group_of(int vector, int g);
    logic [95:0] value;
    value = {element_of(vector, 3 * g + 2), element_of(vector, 3 * g + 1), element_of(vector, 3 * g)};
    if (plant_held_position && g < 20 && g % 4 == 1)
      value[31:0] = element_of(vector, 3 * g - 1);
    return value;
  endfunction

  // SEQUENCER MODEL
  // word read by each group, -1 for none
  function automatic int word_read(int g);
    if (g == 20)
      return 15;
    if (g == 21 || g % 4 == 3)
      return -1;
    return 3 * (g / 4) + g % 4;
  endfunction

  // word whose held elements the group takes, -1 for none
  function automatic int word_held(int g);
    if (g == 21)
      return 15;
    if (g == 20 || g % 4 == 0)
      return -1;
    return 3 * (g / 4) + g % 4 - 1;
  endfunction

  function automatic logic [2:0] pattern_of(int g);
    if (g == 21)
      return 3'd4;
    if (g == 20)
      return 3'd0;
    return 3'(g % 4);
  endfunction

  typedef struct {
    bit reset;
    bit read;
    int read_vector;
    int read_slot;
    int read_word;
    bit load;
    int load_vector;
    int load_slot;
    int load_group;
  } cycle_t;

  cycle_t plan[$];

  function automatic cycle_t idle_cycle();
    cycle_t c;
    c.reset = 1'b0;
    c.read = 1'b0;
    c.read_vector = -1;
    c.read_slot = 0;
    c.read_word = -1;
    c.load = 1'b0;
    c.load_vector = -1;
    c.load_slot = 0;
    c.load_group = -1;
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

  function automatic void add_operation(int vector, int slot, int g);
    cycle_t c;
    c = idle_cycle();
    c.read_word = word_read(g);
    c.read = c.read_word >= 0;
    c.read_vector = vector;
    c.read_slot = slot;
    c.load = 1'b1;
    c.load_vector = vector;
    c.load_slot = slot;
    c.load_group = g;
    plan.push_back(c);
  endfunction

  // word 15 read for group 20 on the bypass, the former register untouched
  function automatic void add_last_word(int vector, int slot);
    cycle_t c;
    c = idle_cycle();
    c.read = 1'b1;
    c.read_vector = vector;
    c.read_slot = slot;
    c.read_word = 15;
    plan.push_back(c);
  endfunction

  // update loops and the pass-through: vectors interleaved group by group
  function automatic void add_update(int vector_list[$], int slot_list[$], int gap_percent);
    for (int g = 0; g < 22; g++)
      for (int k = 0; k < vector_list.size(); k++) begin
        add_gap(gap_percent);
        add_operation(vector_list[k], slot_list[k], g);
      end
  endfunction

  // one-vector loops: groups 20 and 21 bypass the former register
  function automatic void add_loop(int vector, int slot, int gap_percent);
    for (int g = 0; g < 20; g++) begin
      add_gap(gap_percent);
      add_operation(vector, slot, g);
    end

    // group 20 issues with no read, word 15 is read with group 21
    add_idle(1);
    add_last_word(vector, slot);
  endfunction

  // Gram-Schmidt coefficient: v_j then q_i in each group, q_i's word 15 read first
  function automatic void add_coefficient(int vj, int slot_j, int qi, int slot_i, int gap_percent);
    for (int g = 0; g < 20; g++) begin
      add_gap(gap_percent);
      add_operation(vj, slot_j, g);
      add_gap(gap_percent);
      add_operation(qi, slot_i, g);
    end
    add_gap(gap_percent);
    add_operation(qi, slot_i, 20);
    add_last_word(vj, slot_j);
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
  bit          group_known = 1'b0;
  logic [95:0] group_expected;
  int          group_vector;
  int          group_number;
  int          group_slot_loaded;
  bit          group_fresh = 1'b0;
  int          held_vector[4] = '{-1, -1, -1, -1};
  int          held_word[4] = '{-1, -1, -1, -1};
  bit          tail_known[4] = '{0, 0, 0, 0};
  logic [31:0] tail_expected[4];
  bit          last_pending = 1'b0;
  int          last_vector;
  int          last_slot;
  bit          in_reset = 1'b0;
  bit          since_reset = 1'b0;

  // coverage
  int fresh_checks[4][22];
  int bypass_checks[4];
  int last_tail_checks[4];
  int finished_after_reset = 0;
  int resets = 0;
  int passes[5];

  initial begin
    for (int s = 0; s < 4; s++) begin
      bypass_checks[s] = 0;
      last_tail_checks[s] = 0;
      for (int g = 0; g < 22; g++)
        fresh_checks[s][g] = 0;
    end
    for (int v = 0; v < 5; v++)
      passes[v] = 0;
  end

  task automatic drive(input cycle_t c);
    reset = c.reset;
    word_new = c.read;
    word = c.read ? word_of(c.read_vector, c.read_word) : {draw(), draw(), draw(), draw()};
    word_slot = c.read ? 2'(c.read_slot) : 2'(draw());
    group_load = c.load;
    group_pattern = c.load ? pattern_of(c.load_group) : 3'(draw());
    group_slot = c.load ? 2'(c.load_slot) : 2'(draw());
    if (SLOTS == 1) begin
      word_slot = '0;
      group_slot = '0;
    end
    if (c.reset) begin
      word_new = 1'(draw());
      group_load = 1'(draw());
    end
  endtask

  task automatic check_outputs(input cycle_t c);
    check(bypass === word[95:0], $sformatf("bypass %h, word positions 0 to 2 %h", bypass, word[95:0]));
    if (!c.reset && c.read && c.read_word == 15) begin
      check(bypass === group_of(c.read_vector, 20),
            $sformatf("bypass %h, group 20 of vector %0d is %h", bypass, c.read_vector, group_of(c.read_vector, 20)));
      if (!c.load)
        bypass_checks[c.read_slot]++;
    end

    if (group_known) begin
      for (int l = 0; l < 3; l++)
        check(group[32*l +: 32] === group_expected[32*l +: 32],
              $sformatf("group %0d of vector %0d (slot %0d) lane %0d: %h, expected %h (element %0d)",
                        group_number, group_vector, group_slot_loaded, l, group[32*l +: 32],
                        group_expected[32*l +: 32], 3 * group_number + l));
      if (group_fresh) begin
        fresh_checks[group_slot_loaded][group_number]++;
        if (since_reset && group_number == 21)
          finished_after_reset++;
      end
    end
    group_fresh = 1'b0;

    for (int s = 0; s < SLOTS; s++)
      if (tail_known[s])
        check(tail[32*s +: 32] === tail_expected[s],
              $sformatf("tail of slot %0d: %h, expected %h", s, tail[32*s +: 32], tail_expected[s]));

    // group 21 one edge after its bypassed word 15
    if (last_pending) begin
      check(tail[32*last_slot +: 32] === element_of(last_vector, 63),
            $sformatf("group 21 of vector %0d on the tail of slot %0d: %h, expected %h", last_vector, last_slot,
                      tail[32*last_slot +: 32], element_of(last_vector, 63)));
      last_tail_checks[last_slot]++;
      if (since_reset)
        finished_after_reset++;
    end
  endtask

  task automatic update_model(input cycle_t c);
    last_pending = 1'b0;
    if (c.reset) begin
      group_known = 1'b0;
      for (int s = 0; s < 4; s++) begin
        held_vector[s] = -1;
        held_word[s] = -1;
        tail_known[s] = 1'b0;
      end
      if (!in_reset)
        resets++;
      in_reset = 1'b1;
      since_reset = resets > 1;
      return;
    end
    in_reset = 1'b0;

    // A pattern may take only held elements its own vector's read left there.
    if (c.load && word_held(c.load_group) >= 0 &&
        (held_vector[c.load_slot] != c.load_vector || held_word[c.load_slot] != word_held(c.load_group)))
      $fatal(1, "FAIL tb_beat_former: %s sequence takes group %0d of vector %0d from slot %0d, which holds word %0d of vector %0d",
             name, c.load_group, c.load_vector, c.load_slot, held_word[c.load_slot], held_vector[c.load_slot]);

    if (c.load) begin
      group_known = 1'b1;
      group_expected = group_of(c.load_vector, c.load_group);
      group_vector = c.load_vector;
      group_number = c.load_group;
      group_slot_loaded = c.load_slot;
      group_fresh = 1'b1;
    end
    if (c.read) begin
      held_vector[c.read_slot] = c.read_vector;
      held_word[c.read_slot] = c.read_word;
      tail_known[c.read_slot] = 1'b1;
      tail_expected[c.read_slot] = element_of(c.read_vector, 4 * c.read_word + 3);
      if (c.read_word == 15 && !c.load) begin
        last_pending = 1'b1;
        last_vector = c.read_vector;
        last_slot = c.read_slot;
      end
    end
  endtask

  task automatic run_plan();
    while (plan.size() > 0) begin
      cycle_t c;
      c = plan.pop_front();
      drive(c);
      @(negedge clk);
      if (!c.reset)
        check_outputs(c);
      @(posedge clk);
      update_model(c);
      #100;
    end
  endtask

  // SEQUENCES
  function automatic void add_one_vector_paths();
    int vector;

    // R Q rows, norms and scaling: one vector a loop, rows back to back
    for (int row = 0; row < 6; row++)
      add_loop(new_vector(), 0, 0);
    for (int row = 0; row < 6; row++)
      add_loop(new_vector(), 0, 30);

    // projection coefficients: the beam read once for each basis vector
    vector = new_vector();
    for (int k = 0; k < 4; k++)
      add_loop(vector, 0, k * 20);

    // pass-through, every group through the former register
    for (int beam = 0; beam < 4; beam++) begin
      int vector_list[$];
      int slot_list[$];
      vector_list.push_back(new_vector());
      slot_list.push_back(0);
      add_update(vector_list, slot_list, beam < 2 ? 0 : 40);
    end
  endfunction

  function automatic void add_basis_paths();
    // projection coefficients, norms and scaling on each slot
    for (int k = 0; k < 4; k++) begin
      add_loop(new_vector(), k, 0);
      add_loop(new_vector(), k, 30);
    end

    // projection update over every nonempty mask, q_0 to q_3
    for (int mask = 1; mask < 16; mask++)
      for (int gaps = 0; gaps < 2; gaps++) begin
        int vector_list[$];
        int slot_list[$];
        for (int k = 0; k < 4; k++)
          if (mask[k]) begin
            vector_list.push_back(new_vector());
            slot_list.push_back(k);
          end
        add_update(vector_list, slot_list, gaps * 30);
        passes[vector_list.size()]++;
      end

    // Gram-Schmidt update: v_j, then each valid q_i with i < j
    for (int j = 1; j < 4; j++)
      for (int mask = 1; mask < (1 << j); mask++) begin
        int vector_list[$];
        int slot_list[$];
        vector_list.push_back(new_vector());
        slot_list.push_back(j);
        for (int i = 0; i < j; i++)
          if (mask[i]) begin
            vector_list.push_back(new_vector());
            slot_list.push_back(i);
          end
        add_update(vector_list, slot_list, 25);
        passes[vector_list.size()]++;
      end

    // Gram-Schmidt coefficients of v_j on each q_i, the same v_j read again for each
    for (int j = 1; j < 4; j++) begin
      int vj;
      vj = new_vector();
      for (int i = 0; i < j; i++) begin
        add_coefficient(vj, j, new_vector(), i, 0);
        add_coefficient(vj, j, new_vector(), i, 30);
      end
    end

    // a long wait between a read and the group that takes its held elements
    begin
      int v0;
      int v1;
      v0 = new_vector();
      v1 = new_vector();
      for (int g = 0; g < 22; g++) begin
        add_operation(v0, 2, g);
        add_idle(g % 4 == 2 ? 17 : 0);
        add_operation(v1, 1, g);
      end
    end
  endfunction

  // A core reset in mid-vector, then the same vectors read again from group 0.
  function automatic void add_resets();
    for (int n = 0; n < 12; n++) begin
      int vector_list[$];
      int slot_list[$];
      int mark;
      int count;
      count = SLOTS == 1 ? 1 : draw_range(4, 1);
      for (int k = 0; k < count; k++) begin
        vector_list.push_back(new_vector());
        slot_list.push_back(SLOTS == 1 ? 0 : (k + n) % 4);
      end
      mark = plan.size();
      if (n % 2 == 0 || SLOTS == 1)
        add_update(vector_list, slot_list, 20);
      else
        add_coefficient(vector_list[0], slot_list[0], new_vector(), (slot_list[0] + 1) % 4, 20);
      cut_and_reset(mark, n == 0 ? 34 : draw_range(8, 2));
      if (SLOTS == 1 && n % 2 == 1)
        add_loop(vector_list[0], 0, 20);
      else
        add_update(vector_list, slot_list, 20);
    end

    // reset between q_i's word 15 and v_j's
    if (SLOTS == 4) begin
      int vj;
      int qi;
      vj = new_vector();
      qi = new_vector();
      add_coefficient(vj, 3, qi, 1, 0);
      void'(plan.pop_back());
      add_reset(3);
      add_coefficient(vj, 3, qi, 1, 0);
    end
  endfunction

  // TEST
  initial begin
    plant_held_position = $test$plusargs("plant_held_position");
    repeat (2) @(posedge clk);
    #100;

    add_reset(4);
    if (SLOTS == 1)
      add_one_vector_paths();
    else
      add_basis_paths();
    add_resets();
    run_plan();
    add_idle(2);
    run_plan();

    // every group of every slot, both last-word paths and the reset case seen
    for (int s = 0; s < SLOTS; s++) begin
      for (int g = 0; g < 22; g++)
        check(fresh_checks[s][g] > 0, $sformatf("group %0d of slot %0d never checked", g, s));
      check(bypass_checks[s] > 0, $sformatf("no bypassed group 20 in slot %0d", s));
      check(last_tail_checks[s] > 0, $sformatf("no group 21 from the tail of slot %0d", s));
    end
    check(resets >= 13 && finished_after_reset >= 12, $sformatf("reset cases not run: %0d resets, %0d finished", resets, finished_after_reset));
    if (SLOTS == 4)
      for (int v = 1; v <= 4; v++)
        check(passes[v] > 0, $sformatf("no update of %0d interleaved vectors", v));

    $display("%s: %0d vectors, %0d checks, %0d errors", name, vectors, checks, errors);
    done = 1'b1;
  end

endmodule
