// Testbench for the output stream FIFO under random back-pressure.
`timescale 1ps / 1ps

module tb_stream_out;

  localparam int PERIOD = 941;
  localparam int DEPTH = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reset;
  logic         clock_enable;
  logic         test_enable = 1'b0;
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data = '0;
  logic         beat_last = 1'b0;
  logic         beat_taken;
  logic [127:0] out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tready = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  cnb_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  cnb_stream_out #(.DEPTH(DEPTH)) dut (.*);

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic after_edge();
    @(posedge clk);
    #100;
  endtask

  // SEQUENCER MODEL AND SCOREBOARD
  typedef struct {
    logic [127:0] data;
    logic         last;
  } beat_t;

  beat_t        expected[$];
  int           credits = DEPTH;
  int           push_percent = 0;
  int           ready_percent = 0;
  bit           overflow = 1'b0;
  int           sequence_number = 0;
  int           pushed = 0;
  int           popped = 0;
  int           most_outstanding = 0;
  bit           pop_pending = 1'b0;
  bit           waiting = 1'b0;
  logic [127:0] waiting_data;
  logic         waiting_last;
  bit           push_into_empty = 1'b0;
  int           reset_edges = 0;

  // unit enable
  // The sequencer keeps the FIFO's clock on while a credit is out. Its count
  // takes a returned credit one edge after beat_taken is registered, so the
  // edge that clears beat_taken still passes.
  assign clock_enable = reset || credits < DEPTH || beat_taken;

  // pushes decided after each edge
  // Between pushes the data inputs carry other values, as the result beat
  // register does, so an entry that loads without a push is seen.
  always @(posedge clk) begin
    #100;
    beat_valid = 1'b0;
    beat_data = {$urandom, $urandom, $urandom, $urandom};
    beat_last = 1'($urandom);
    if (!reset && (credits > 0 || overflow) && $urandom_range(99) < push_percent) begin
      sequence_number++;
      beat_valid = 1'b1;
      beat_data = {$urandom, $urandom, $urandom, 32'(sequence_number)};
      beat_last = sequence_number % 256 == 0;
      credits--;
    end
    out_tready = $urandom_range(99) < ready_percent;
  end

  always @(negedge clk) begin
    if (!reset) begin
      // credit return follows the pop of the edge before
      check(beat_taken === pop_pending, $sformatf("beat_taken %b, expected %b", beat_taken, pop_pending));
      if (beat_taken === 1'b1)
        credits++;

      // a waiting beat stays as it was
      if (waiting) begin
        check(out_tvalid === 1'b1, "out_tvalid dropped while a beat was waiting");
        check(out_tdata === waiting_data && out_tlast === waiting_last, "output beat changed while waiting");
      end
      if (push_into_empty)
        check(out_tvalid === 1'b1, "beat pushed into the empty FIFO did not reach the output after one edge");

      // the coming edge
      pop_pending = out_tvalid && out_tready;
      waiting = out_tvalid && !out_tready;
      waiting_data = out_tdata;
      waiting_last = out_tlast;
      if (pop_pending) begin
        if (expected.size() == 0) begin
          check(0, "beat on the output stream that was never pushed");
        end else begin
          beat_t front;
          front = expected.pop_front();
          check(out_tdata === front.data && out_tlast === front.last, $sformatf("output beat %0d out of order or corrupted", front.data[31:0]));
          popped++;
        end
      end
      push_into_empty = beat_valid && expected.size() == 0;
      if (beat_valid) begin
        expected.push_back('{data: beat_data, last: beat_last});
        pushed++;
      end
      if (expected.size() > most_outstanding)
        most_outstanding = expected.size();
      reset_edges = 0;
    end else begin
      check(out_tvalid === 1'b0, "out_tvalid high during reset");
      // the port registers clear on the first edge of the reset
      if (reset_edges > 0)
        check(out_tdata === '0 && out_tlast === 1'b0, "output data not cleared by the reset");
      reset_edges++;
      expected.delete();
      credits = DEPTH;
      pop_pending = 1'b0;
      waiting = 1'b0;
      push_into_empty = 1'b0;
    end
  end

  task automatic phase(input int cycles, input int push, input int ready);
    push_percent = push;
    ready_percent = ready;
    repeat (cycles) after_edge();
  endtask

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_stream_out: timeout, %0d errors", errors);
  end

  initial begin
    int popped_before;

    repeat (40) after_edge();
    rst_n = 1'b1;
    repeat (3) after_edge();

    // RANDOM BACK-PRESSURE
    phase(3000, 70, 50);
    phase(3000, 30, 90);
    phase(3000, 90, 10);
    phase(200, 0, 100);
    check(expected.size() == 0 && credits == DEPTH, "FIFO not drained with the output ready");

    // FULL FIFO HELD BY A STALLED OUTPUT
    most_outstanding = 0;
    phase(200, 100, 0);
    check(most_outstanding == DEPTH && credits == 0, $sformatf("stalled FIFO held %0d beats, expected %0d", most_outstanding, DEPTH));
    check(out_tvalid === 1'b1, "full FIFO shows no beat");
    if ($test$plusargs("overflow")) begin
      overflow = 1'b1;
      phase(3, 100, 0);
      overflow = 1'b0;
      check(0, "push into a full FIFO was not flagged");
    end

    // FULL RATE
    phase(50, 100, 100);
    popped_before = popped;
    phase(500, 100, 100);
    check(popped - popped_before >= 498, $sformatf("%0d beats in 500 cycles at full rate", popped - popped_before));

    // RESET WITH BEATS IN THE FIFO
    phase(100, 100, 20);
    check(expected.size() >= DEPTH / 2, "FIFO nearly empty before the reset");
    rst_n = 1'b0;
    phase(40, 100, 50);
    rst_n = 1'b1;
    phase(3, 100, 50);
    phase(3000, 60, 60);
    phase(100, 0, 100);
    check(expected.size() == 0, "beats left after the final drain");

    $display("%0d beats pushed, %0d popped, %0d checks", pushed, popped, checks);
    if (errors == 0)
      $display("PASS tb_stream_out");
    else
      $fatal(1, "FAIL tb_stream_out: %0d errors", errors);
    $finish;
  end

endmodule
