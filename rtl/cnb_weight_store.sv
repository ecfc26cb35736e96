// Weight buffers in ping-pong, written by the weight stream and read by the sequencer.
module cnb_weight_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // WRITE PORT
  input  logic         write,
  input  logic         write_buffer,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // READ PORT
  input  logic         read,
  input  logic         read_buffer,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,      // stage 1, from the capture registers
  output logic         read_new         // read_data took a new word at the last edge
);

  logic [255:0] captured;
  logic         buffer_sampled;
  logic         buffer_captured;
  logic [1:0]   buffer_sampled_read;

  // BUFFERS
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic         buffer_write;
    logic         buffer_read;
    logic         read_sampled;
    logic         capture_clock_enable;
    logic         capture_clk;
    logic [127:0] macro_data;
    logic [127:0] capture;

    assign buffer_write = write && write_buffer == i;
    assign buffer_read = read && read_buffer == i;

    cnb_sram u_sram (
      .clk        (clk),
      .enable     (buffer_write || buffer_read),
      .write      (buffer_write),
      .address    (buffer_write ? write_address : read_address),
      .write_data (write_data),
      .read_data  (macro_data)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        read_sampled <= 1'b0;
      end else begin
        read_sampled <= buffer_read && !buffer_write;
      end
    end

    // capture beside the macro pins
    assign capture_clock_enable = read_sampled || reset;

    cnb_clock_gate u_capture_clock_gate (
      .clk         (clk),
      .enable      (capture_clock_enable),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture <= macro_data;
    end

    assign captured[128*i +: 128] = capture;
    assign buffer_sampled_read[i] = read_sampled;

    // A buffer is full, and so never written, while its projection job reads it.
    always @(posedge clk) begin
      if (!reset) begin
        assert (!(buffer_write && buffer_read))
          else $error("weight buffer %0d written and read in one cycle", i);
      end
    end
  end

  // BUFFER SELECT
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_sampled <= 1'b0;
      buffer_captured <= 1'b0;
      read_new <= 1'b0;
    end else begin
      if (read) begin
        buffer_sampled <= read_buffer;
      end
      buffer_captured <= buffer_sampled;
      read_new <= buffer_sampled_read != 2'd0;
    end
  end

  assign read_data = buffer_captured ? captured[255:128] : captured[127:0];

endmodule
