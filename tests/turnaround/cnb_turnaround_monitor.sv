// Turnaround monitor bound into cnb for the project's own bench runs.
module cnb_turnaround_monitor (
  input logic clk,
  input logic reset,
  input logic coef_issue_last,
  input logic coef_load,
  input logic norm_issue_last,
  input logic scale_load
);

  // EDGES FROM THE LAST READ TO THE LANES
  // Counted as the design's own checks count them: the edge that samples the
  // last address is edge 0, the edge that loads the lanes is the turnaround.
  int coef_age = -1;
  int coef_max = 0;
  int coef_count = 0;
  int scale_age = -1;
  int scale_max = 0;
  int scale_count = 0;

  always @(posedge clk) begin
    if (reset) begin
      coef_age <= -1;
      scale_age <= -1;
    end else begin
      if (coef_issue_last) begin
        coef_age <= 0;
      end else if (coef_age >= 0) begin
        if (coef_load) begin
          coef_count <= coef_count + 1;
          if (coef_age + 1 > coef_max) coef_max <= coef_age + 1;
          if (coef_age + 1 > 9) $display("TURNAROUND coefficient %0d cycles at %0t", coef_age + 1, $time);
          coef_age <= -1;
        end else begin
          coef_age <= coef_age + 1;
        end
      end

      if (norm_issue_last) begin
        scale_age <= 0;
      end else if (scale_age >= 0) begin
        if (scale_load) begin
          scale_count <= scale_count + 1;
          if (scale_age + 1 > scale_max) scale_max <= scale_age + 1;
          if (scale_age + 1 > 14) $display("TURNAROUND normalizer %0d cycles at %0t", scale_age + 1, $time);
          scale_age <= -1;
        end else begin
          scale_age <= scale_age + 1;
        end
      end
    end
  end

  final begin
    $display("TURNAROUND coefficient max %0d over %0d vectors", coef_max, coef_count);
    $display("TURNAROUND normalizer max %0d over %0d vectors", scale_max, scale_count);
  end

endmodule

bind cnb cnb_turnaround_monitor u_turnaround_monitor (
  .clk             (core_clk),
  .reset           (core_reset),
  .coef_issue_last (issue_coef_last),
  .coef_load       (coef_load),
  .norm_issue_last (issue_norm_last),
  .scale_load      (scale_valid)
);
