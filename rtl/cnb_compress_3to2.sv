// Carry-save compression of three addends into two, modulo 2^WIDTH.
module cnb_compress_3to2 #(
  parameter int WIDTH = 35
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] save,
  output logic [WIDTH-1:0] carry
);

  // one row of full adders
  assign save = a ^ b ^ c;
  assign carry = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};

endmodule
