  // SCALE PASS ACCEPT
  // Reset is forced in the first cycle only, every other input is free.
  logic formal_started = 1'b0;
  always_ff @(posedge clk) formal_started <= 1'b1;

  always_comb begin
    if (!formal_started) assume (reset);
    if (formal_started && !reset && state == GS_SCALE && group == `SCALE_GROUP) assert (accept);
  end
