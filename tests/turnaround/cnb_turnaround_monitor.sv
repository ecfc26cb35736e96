// Turnaround monitor bound into cnb for the project's own bench runs.
module cnb_turnaround_monitor (
  input logic       clk,
  input logic       reset,
  input logic [3:0] state,
  input logic       accept,
  input logic [1:0] target,
  input logic       basis_enable,
  input logic       basis_write,
  input logic [7:0] basis_address,
  input logic       wgt_read,
  input logic [7:0] wgt_address,
  input logic       coef_load,
  input logic       norm_issue_last,
  input logic       scale_load
);

  localparam logic [3:0] PROJ_COEF = 4'd1;
  localparam logic [3:0] GS_COEF = 4'd10;

  // PHASE OF THE READ ON THE MEMORY PINS
  logic [3:0] issued_state;

  always @(posedge clk) begin
    if (accept) issued_state <= state;
  end

  // FIRST READ OF THE FORMED VECTOR'S LAST WORD
  // A coefficient is counted from the first read of word 15 of the vector it is formed from:
  // the weight vector in a projection, v_j in Gram-Schmidt. The basis vector it is projected
  // on is finished and may be read at any time before.
  logic projection_start;
  logic orthogonal_start;

  assign projection_start = issued_state == PROJ_COEF && wgt_read && wgt_address[3:0] == 4'd15;
  assign orthogonal_start = issued_state == GS_COEF && basis_enable && !basis_write &&
                            basis_address[5:4] == target && basis_address[3:0] == 4'd15;

  // EDGES FROM THE READ TO THE LANES
  // The edge that samples the address is edge 0, the edge that loads the lanes is the turnaround.
  int coef_age = -1;
  bit coef_orthogonal;
  int projection_max = 0;
  int projection_count = 0;
  int orthogonal_max = 0;
  int orthogonal_count = 0;
  int scale_age = -1;
  int scale_max = 0;
  int scale_count = 0;

  always @(posedge clk) begin
    if (reset) begin
      coef_age <= -1;
      scale_age <= -1;
    end else begin
      if (coef_age < 0) begin
        if (projection_start || orthogonal_start) begin
          coef_age <= 0;
          coef_orthogonal <= orthogonal_start;
        end
        if (coef_load) $display("TURNAROUND coefficient loaded without a counted read at %0t", $time);
      end else if (coef_load) begin
        if (coef_orthogonal) begin
          orthogonal_count <= orthogonal_count + 1;
          if (coef_age + 1 > orthogonal_max) orthogonal_max <= coef_age + 1;
        end else begin
          projection_count <= projection_count + 1;
          if (coef_age + 1 > projection_max) projection_max <= coef_age + 1;
        end
        if (coef_age + 1 > 9) $display("TURNAROUND coefficient %0d cycles at %0t", coef_age + 1, $time);
        coef_age <= -1;
      end else begin
        coef_age <= coef_age + 1;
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
    $display("TURNAROUND projection max %0d over %0d coefficients", projection_max, projection_count);
    $display("TURNAROUND orthogonal max %0d over %0d coefficients", orthogonal_max, orthogonal_count);
    $display("TURNAROUND normalizer max %0d over %0d vectors", scale_max, scale_count);
  end

endmodule

// The lanes' load strobe is taken at the top, where the lanes see it.
bind cnb cnb_turnaround_monitor u_turnaround_monitor (
  .clk             (core_clk),
  .reset           (core_reset),
  .state           (u_sequencer.state),
  .accept          (u_sequencer.accept),
  .target          (u_sequencer.target),
  .basis_enable    (basis_enable),
  .basis_write     (basis_write),
  .basis_address   (basis_address),
  .wgt_read        (wgt_read),
  .wgt_address     (wgt_address),
  .coef_load       (coef_load),
  .norm_issue_last (issue_norm_last),
  .scale_load      (scale_valid)
);
