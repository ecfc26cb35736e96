// Basis memory with its single port shared by reads and result writes.
module cnb_basis_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         enable,          // from the issue register
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,      // result beat register
  output logic [127:0] read_data,       // stage 1, from the capture register
  output logic         read_new,        // read_data took a new word at the last edge
  output logic [1:0]   read_slot        // its vector slot, address bits 5:4
);

  logic         read_sampled;
  logic [1:0]   slot_sampled;
  logic         capture_clock_enable;
  logic         capture_clk;
  logic [127:0] macro_data;

  cnb_sram u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_sampled <= 1'b0;
      slot_sampled <= 2'd0;
      read_new <= 1'b0;
      read_slot <= 2'd0;
    end else begin
      read_sampled <= enable && !write;
      slot_sampled <= address[5:4];
      read_new <= read_sampled;
      read_slot <= slot_sampled;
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
    read_data <= macro_data;
  end

endmodule
