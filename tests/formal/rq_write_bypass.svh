  // R Q WRITE BESIDE GROUP 20
  // Reset is forced in the first cycle only, every other input is free. An R Q write due
  // in the cycle after a group 20 that could issue would be the only case in which its term
  // in write_due_next holds group 20 back.
  logic                      formal_started = 1'b0;
  logic [`BYPASS_WINDOW-1:0] formal_bypass = '0;      // group 20 offered in the last cycles

  always_ff @(posedge clk) begin
    formal_started <= 1'b1;
    formal_bypass <= reset ? '0 : (formal_bypass << 1) | `BYPASS_WINDOW'(op_valid && op_bypass);
  end

  always_comb begin
    if (!formal_started) assume (reset);
    if (formal_started && !reset) assert (!(rq_write_due && formal_bypass != '0));
  end

