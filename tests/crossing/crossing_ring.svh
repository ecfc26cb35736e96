// Ring traffic and status copy checks of the crossing benches, included after the clocks, ring
// ports, core_rst_n, NODE, core_word and `CROSSING_REGS are declared.

  localparam realtime RING_PERIOD = 8000.0;
  localparam realtime CORE_PERIOD = 941.0;
  localparam realtime AGE_LIMIT = 9 * RING_PERIOD;
  localparam realtime NEVER = 1.0e15;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_RESIDUAL_MIN = 8'h02;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h03;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_COEF_SATURATIONS = 8'h0A;

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40)
        $display("ERROR %0.1f ns: %s", $realtime / 1000.0, message);
    end
  endtask

  // RANDOM NUMBERS
  logic [31:0] rng_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // CORE RESET TIMING
  // N is the first core edge that samples core_rst_n low and M the first that samples it high.
  // The core is in reset from just after N+1 to just after M+1. The ring side sees it through
  // two ring flip-flops, so its status copy reads 0 from the third ring edge after N+1 on.
  bit      pin_low_seen = 1'b0;
  longint  core_n = -10;
  longint  core_m = -10;
  realtime core_reset_rise = NEVER;
  realtime core_reset_fall = NEVER;
  bit      clear_edge_pending = 1'b0;
  int      clear_from_edge = 1 << 30;
  realtime clear_until = NEVER;
  int      resets_seen = 0;

  // EDGES
  int      ring_edge = 0;
  realtime ring_edge_time[$];
  longint  core_edge = 0;
  realtime core_edge_time = 0.0;

  initial ring_edge_time.push_back(0.0);

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_time.push_back($realtime);
    if (clear_edge_pending && $realtime > core_reset_rise) begin
      clear_edge_pending = 1'b0;
      clear_from_edge = ring_edge + 2;
    end
  end

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time = $realtime;
    if (core_rst_n === 1'b0 && !pin_low_seen) begin
      pin_low_seen = 1'b1;
      core_n = core_edge;
      core_reset_rise = NEVER;
      core_reset_fall = NEVER;
      clear_from_edge = 1 << 30;
      clear_until = NEVER;
    end else if (core_rst_n === 1'b1 && pin_low_seen) begin
      pin_low_seen = 1'b0;
      core_m = core_edge;
    end
    if (core_edge == core_n + 1) begin
      core_reset_rise = $realtime;
      clear_edge_pending = 1'b1;
      resets_seen++;
    end
    if (core_edge == core_m + 1)
      core_reset_fall = $realtime;
  end

  // CORE STATUS HISTORY
  // Each distinct core status word is kept with the time it appeared.
  logic [92:0] word_history[$];
  realtime     word_since[$];
  int          copy_floor = 0;

  task automatic record_word();
    if (word_history.size() == 0 || core_word !== word_history[word_history.size() - 1]) begin
      word_history.push_back(core_word);
      word_since.push_back($realtime);
      if ($realtime > core_reset_fall && clear_until == NEVER)
        clear_until = $realtime;
    end
  endtask

  initial begin
    #1;
    record_word();
  end

  always @(core_word)
    record_word();

  function automatic logic [31:0] status_field(input logic [92:0] word, input logic [7:0] address);
    case (address)
      8'h05:   return {19'b0, word[12:0]};
      8'h06:   return {16'b0, word[28:13]};
      8'h07:   return {16'b0, word[44:29]};
      8'h08:   return {16'b0, word[60:45]};
      8'h09:   return {16'b0, word[76:61]};
      default: return {16'b0, word[92:77]};
    endcase
  endfunction

  // A read of the copy must give a field of one core word of the last 9 ring cycles, and
  // successive reads must never go back to an older word, so no read shows a torn word.
  function automatic int copy_version(input logic [7:0] address, input logic [31:0] value, input realtime handled);
    bit in_window;
    for (int version = copy_floor; version < word_history.size(); version++) begin
      in_window = word_since[version] <= handled
                  && (version == word_history.size() - 1 || word_since[version + 1] > handled - AGE_LIMIT);
      if (in_window && status_field(word_history[version], address) === value)
        return version;
    end
    return -1;
  endfunction

  // RING REGISTER MODEL
  logic [31:0] model_config = 32'h0000_1514;
  logic [31:0] model_residual = 32'h0000_0026;
  logic [3:0]  model_irq_enable = 4'h0;
  logic [3:0]  irq_required = 4'h0;
  logic [3:0]  irq_allowed = 4'hF;
  logic [3:0]  irq_seen = 4'h0;
  logic [3:0]  irq_last = 4'h0;
  int          irq_reads = 0;
  int          clear_reads = 0;
  int          status_reads = 0;

  // A nonzero read of a field that watch_new has and watch_old lacks proves that the copy took
  // watch_new. Register 0 stands for all status registers.
  logic [92:0] watch_old = '0;
  logic [92:0] watch_new = '0;
  logic [7:0]  watch_register = 8'h00;
  bit          watch_seen = 1'b0;

  // RING DRIVER
  // One request a ring cycle: a queued write if there is one, else the next read of the rotation.
  logic [47:0] write_queue[$];
  logic [7:0]  read_rotation[$];
  int          read_next = 0;
  bit          reads_on = 1'b0;
  logic [47:0] pending_packet[$];
  int          pending_edge[$];
  int          writes_done = 0;

  function automatic logic [47:0] request(input bit write, input logic [7:0] address, input logic [31:0] data);
    return {write, 1'b0, NODE, address, data};
  endfunction

  always @(posedge ring_clk) begin
    #100;
    ring_in_valid = 1'b0;
    ring_in_data = {random_word(), random_word()};
    if (write_queue.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = write_queue.pop_front();
    end else if (reads_on && read_rotation.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = request(1'b0, read_rotation[read_next % read_rotation.size()], random_word());
      read_next++;
    end
    if (ring_in_valid) begin
      pending_packet.push_back(ring_in_data);
      pending_edge.push_back(ring_edge + 1);
    end
  end

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    int target;
    target = writes_done + write_queue.size() + 1;
    write_queue.push_back(request(1'b1, address, data));
    while (writes_done < target)
      @(negedge ring_clk);
  endtask

  task automatic ring_cycles(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // RESPONSE CHECKER
  // Every packet leaves one ring edge after the node sampled it. A read shows the registers as
  // they were after the sampling edge, and a write's effect is applied when its answer leaves.
  task automatic check_read(input logic [7:0] address, input logic [31:0] value, input int handled_edge);
    realtime handled;
    int      version;
    handled = ring_edge_time[handled_edge];
    case (address)
      REG_ID:
        check(value === 32'h434E_0301, $sformatf("ID read 0x%08h", value));
      REG_CONFIG:
        check(value === model_config, $sformatf("CONFIG read 0x%08h, expected 0x%08h", value, model_config));
      REG_RESIDUAL_MIN:
        check(value === model_residual, $sformatf("RESIDUAL_MIN read 0x%08h, expected 0x%08h", value, model_residual));
      REG_IRQ_ENABLE:
        check(value === {28'b0, model_irq_enable}, $sformatf("IRQ_ENABLE read 0x%08h, expected 0x%h", value, model_irq_enable));
      REG_IRQ_STATUS: begin
        irq_reads++;
        check(value[31:4] === 28'b0 && (value[3:0] & irq_required) === irq_required && (value[3:0] & ~irq_allowed) === 4'b0,
              $sformatf("IRQ_STATUS read 0x%08h, must hold 0x%h and stay within 0x%h", value, irq_required, irq_allowed));
        check((value[3:0] & irq_seen) === irq_seen, $sformatf("IRQ_STATUS read 0x%h lost bits of 0x%h without a clear", value[3:0], irq_seen));
        check(ring_out_irq === |(value[3:0] & model_irq_enable),
              $sformatf("ring_out_irq %b one edge after IRQ_STATUS 0x%h with IRQ_ENABLE 0x%h", ring_out_irq, value[3:0], model_irq_enable));
        irq_seen = irq_seen | value[3:0];
        irq_last = value[3:0];
      end
      default:
        if (address >= REG_STATUS && address <= REG_COEF_SATURATIONS) begin
          status_reads++;
          version = copy_version(address, value, handled);
          check(version >= 0, $sformatf("register 0x%02h read 0x%08h on ring edge %0d, no core status word of the last 9 ring cycles at or after word %0d has it",
                                        address, value, handled_edge, copy_floor));
          if (version >= 0)
            copy_floor = version;
          if ((watch_register == 8'h00 || watch_register == address) && value !== 32'h0
              && value === status_field(watch_new, address) && value !== status_field(watch_old, address))
            watch_seen = 1'b1;
          if (handled_edge >= clear_from_edge && handled < clear_until) begin
            clear_reads++;
            check(value === 32'h0, $sformatf("register 0x%02h read 0x%08h on ring edge %0d, cleared by the core reset from edge %0d (N+1 at %0.1f ns)",
                                             address, value, handled_edge, clear_from_edge, core_reset_rise / 1000.0));
          end
        end else begin
          check(value === 32'h0, $sformatf("unmapped register 0x%02h read 0x%08h", address, value));
        end
    endcase
  endtask

  task automatic apply_write(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_CONFIG:       model_config = data & 32'h0000_1FF7;
      REG_RESIDUAL_MIN: model_residual = data & 32'h0000_003F;
      REG_IRQ_ENABLE:   model_irq_enable = data[3:0];
      REG_IRQ_STATUS:   irq_seen = irq_seen & ~data[3:0];
      default: ;
    endcase
  endtask

  task automatic check_response();
    logic [47:0] sent;
    int          sampled;
    if (pending_packet.size() == 0) begin
      check(1'b0, $sformatf("packet %h left the node with no request outstanding", ring_out_data));
      return;
    end
    sent = pending_packet.pop_front();
    sampled = pending_edge.pop_front();
    check(ring_edge == sampled + 1, $sformatf("request sampled on ring edge %0d answered on edge %0d", sampled, ring_edge));
    check(ring_out_data[47:32] === {sent[47], 1'b1, sent[45:32]},
          $sformatf("request %h answered with header %h", sent, ring_out_data[47:32]));
    if (sent[47]) begin
      check(ring_out_data[31:0] === sent[31:0], $sformatf("write %h answered with data %h", sent, ring_out_data[31:0]));
      apply_write(sent[39:32], sent[31:0]);
      writes_done++;
    end else begin
      check_read(sent[39:32], ring_out_data[31:0], sampled);
    end
  endtask

  task automatic drop_unanswered();
    logic [47:0] sent;
    int          sampled;
    sent = pending_packet.pop_front();
    sampled = pending_edge.pop_front();
    check(1'b0, $sformatf("request %h sampled on ring edge %0d was not answered", sent, sampled));
  endtask

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      check_response();
    else if (pending_edge.size() > 0 && pending_edge[0] + 1 <= ring_edge)
      drop_unanswered();
  end

  // STATUS CROSSING
  // The ring may take the held status word only as it stood when the request was raised.
  // The held word changes only on core edges, so it is compared just after each one.
  realtime      send_changed = 0.0;
  logic [96:0]  send_previous = '0;
  realtime      request_raised = 0.0;
  logic [96:0]  send_at_request;
  bit           capture_armed = 1'b0;
  int           captures = 0;
  int           captures_in_reset = 0;

  always @(posedge core_clk) begin
    #1;
    if (`CROSSING_REGS.status_send_q !== send_previous) begin
      send_changed = $realtime - 1;
      send_previous = `CROSSING_REGS.status_send_q;
    end
  end

  always @(posedge `CROSSING_REGS.status_request_q) begin
    request_raised = $realtime;
    send_at_request = `CROSSING_REGS.status_send_q;
  end

  always @(negedge ring_clk)
    capture_armed = `CROSSING_REGS.status_capture === 1'b1;

  always @(posedge ring_clk) begin
    if (capture_armed) begin
      captures++;
      if ($realtime > core_reset_rise && $realtime < core_reset_fall + 3 * RING_PERIOD)
        captures_in_reset++;
      check(send_changed < request_raised,
            $sformatf("ring captured a status word that changed %0.1f ns after its request rose, %0.1f ns before the capture (N+1 at %0.1f ns)",
                      (send_changed - request_raised) / 1000.0, ($realtime - send_changed) / 1000.0, core_reset_rise / 1000.0));
      #1;
      check(`CROSSING_REGS.status_copy_q === send_at_request,
            $sformatf("status copy %h after a capture, the word held at the request was %h", `CROSSING_REGS.status_copy_q, send_at_request));
    end
  end
