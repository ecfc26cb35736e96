// Covariance memory in four banks with read capture and bank select.
module cnb_cov_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // WRITE PORT
  input  logic         write,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // READ PORT
  input  logic         read,
  input  logic [1:0]   read_bank,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,      // stage 1, from the capture registers
  output logic         read_new         // read_data took a new word at the last edge
);

  logic [511:0] captured;
  logic [1:0]   bank_sampled;           // bank read at edge 0
  logic [1:0]   bank_captured;          // bank captured at edge 1
  logic [3:0]   bank_sampled_read;

  // BANKS
  for (genvar i = 0; i < 4; i++) begin : g_bank
    logic         bank_write;
    logic         bank_read;
    logic         read_sampled;
    logic         capture_clock_enable;
    logic         capture_clk;
    logic [127:0] macro_data;
    logic [127:0] capture;

    assign bank_write = write && write_bank == i;
    assign bank_read = read && read_bank == i;

    cnb_sram u_sram (
      .clk        (clk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    (bank_write ? write_address : read_address),
      .write_data (write_data),
      .read_data  (macro_data)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        read_sampled <= 1'b0;
      end else begin
        read_sampled <= bank_read && !bank_write;
      end
    end

    // capture beside the macro pins
    // The gate also opens during reset, when the capture takes whatever the
    // macro drives. No lane takes it before a read after the reset.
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
    assign bank_sampled_read[i] = read_sampled;

    // The stream input owns the banks only while no job reads them, so a
    // collision means the covariance lock failed.
    always @(posedge clk) begin
      if (!reset) begin
        assert (!(bank_write && bank_read))
          else $error("covariance bank %0d written and read in one cycle", i);
      end
    end
  end

  // BANK SELECT
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_sampled <= 2'd0;
      bank_captured <= 2'd0;
      read_new <= 1'b0;
    end else begin
      if (read) begin
        bank_sampled <= read_bank;
      end
      bank_captured <= bank_sampled;
      read_new <= bank_sampled_read != 4'd0;
    end
  end

  assign read_data = captured[128*bank_captured +: 128];

endmodule
