// Output stream FIFO whose head entry sits in the port registers.
module cnb_stream_out #(
  parameter int DEPTH = 4
) (
  input  logic         clk,             // core clock, free running
  input  logic         clock_enable,    // unit enable, reset included
  input  logic         reset,
  input  logic         test_enable,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_taken,
  output logic [127:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready
);

  // The head register is one of the DEPTH entries, so the store behind it holds DEPTH - 1.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_WIDTH = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [127:0]             store_data [STORE];
  logic                     store_last [STORE];
  logic [STORE-1:0]         entry_clock_enable;
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   store_count_q;
  logic                     head_valid_q;
  logic [127:0]             head_data_q;
  logic                     head_last_q;
  logic                     pop;
  logic                     store_empty;
  logic                     head_from_store;
  logic                     head_from_input;
  logic                     store_push;
  logic                     fifo_full;
  logic                     unit_clk;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(STORE - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  // UNIT CLOCK
  cnb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // PORTS
  assign out_tvalid = head_valid_q & ~reset;
  assign out_tdata = head_data_q;
  assign out_tlast = head_last_q;

  // ENTRY CONTROL
  assign pop = out_tvalid & out_tready;
  assign store_empty = store_count_q == '0;
  assign head_from_store = pop & ~store_empty;
  assign head_from_input = beat_valid & (~head_valid_q | (pop & store_empty));
  assign store_push = beat_valid & ~head_from_input;
  assign fifo_full = head_valid_q & (store_count_q == COUNT_WIDTH'(STORE));

  // head entry
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      head_data_q <= '0;
      head_last_q <= 1'b0;
    end else if (head_from_store) begin
      head_valid_q <= 1'b1;
      head_data_q <= store_data[read_pointer_q];
      head_last_q <= store_last[read_pointer_q];
    end else if (head_from_input) begin
      head_valid_q <= 1'b1;
      head_data_q <= beat_data;
      head_last_q <= beat_last;
    end else if (pop) begin
      head_valid_q <= 1'b0;
    end
  end

  // store entries
  // Every beat is written at the write pointer, also when it goes straight to
  // the head. That slot is free then, and the pointer moves only on a store
  // push, so the write enable does not wait for out_tready.
  for (genvar k = 0; k < STORE; k++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;
    logic         last_q;

    assign entry_clock_enable[k] = (clock_enable && beat_valid && write_pointer_q == POINTER_WIDTH'(k)) || reset;

    cnb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_clock_enable[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= beat_data;
      last_q <= beat_last;
    end

    assign store_data[k] = data_q;
    assign store_last[k] = last_q;
  end

  // pointers and count
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      store_count_q <= '0;
    end else begin
      if (store_push)
        write_pointer_q <= advance(write_pointer_q);
      if (head_from_store)
        read_pointer_q <= advance(read_pointer_q);
      if (store_push && !head_from_store)
        store_count_q <= store_count_q + 1'b1;
      else if (head_from_store && !store_push)
        store_count_q <= store_count_q - 1'b1;
    end
  end

  // credit return
  always_ff @(posedge unit_clk) begin
    if (reset)
      beat_taken <= 1'b0;
    else
      beat_taken <= pop;
  end

  // The sequencer's credits must keep every push out of a full FIFO.
  always @(posedge unit_clk) begin
    if (!reset)
      assert (!(beat_valid && fifo_full)) else $error("cnb_stream_out: beat pushed into a full FIFO");
  end

endmodule
