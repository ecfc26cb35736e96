// Result word former feeding the basis write port and the output stream.
module cnb_result_beat #(
  parameter int LANES = 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 lane_load,       // stage 7: lane results into the word at edge 8
  input  logic [1:0]           lane_pattern,    // group mod 4
  input  logic [LANES*32-1:0]  lane_results,
  input  logic                 element_load,    // stage 8: R Q element collected at edge 9
  input  logic [1:0]           element_slot,
  input  logic [31:0]          element,
  input  logic                 pattern_load,    // restart pattern word, with its write issue
  input  logic [3:0]           pattern_signs,
  input  logic                 push,            // stage 7: word goes to the output FIFO
  input  logic                 push_last,
  output logic [127:0]         beat,
  output logic                 beat_valid,
  output logic                 beat_last
);

  localparam logic [1:0] PATTERN_START = 2'd0;
  localparam logic [1:0] PATTERN_ONE_SPILL = 2'd1;
  localparam logic [1:0] PATTERN_TWO_SPILL = 2'd2;

  logic [31:0]  lane [3];
  logic [127:0] lane_word;
  logic [3:0]   lane_slots;
  logic [63:0]  spill;
  logic [63:0]  spill_next;
  logic         spill_clock_enable;
  logic         spill_clk;

  if (LANES != 3) begin : g_lanes_check
    $error("cnb_result_beat forms words from three lanes only");
  end

  for (genvar l = 0; l < 3; l++) begin : g_lane
    assign lane[l] = lane_results[32*l +: 32];
  end

  // WORD FORMER TABLE
  always_comb begin
    case (lane_pattern)
      PATTERN_START: begin
        lane_word = {32'd0, lane[2], lane[1], lane[0]};
        lane_slots = 4'b0111;
      end
      PATTERN_ONE_SPILL: begin
        lane_word = {lane[0], 96'd0};
        lane_slots = 4'b1000;
      end
      PATTERN_TWO_SPILL: begin
        lane_word = {lane[1], lane[0], spill};
        lane_slots = 4'b1111;
      end
      default: begin
        lane_word = {lane[2], lane[1], lane[0], spill[31:0]};
        lane_slots = 4'b1111;
      end
    endcase
  end

  // WORD SLOTS
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic        element_selected;
    logic        slot_clock_enable;
    logic        slot_clk;
    logic [31:0] pattern_element;
    logic [31:0] slot_data;

    assign element_selected = element_load && element_slot == 2'(i);
    assign slot_clock_enable = (lane_load && lane_slots[i]) || element_selected || pattern_load || reset;

    cnb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_clock_enable),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    // Pattern elements are -1/8 or +1/8 on I and zero on Q.
    assign pattern_element = {16'h0000, pattern_signs[i] ? 16'hF000 : 16'h1000};

    always_ff @(posedge slot_clk) begin
      if (lane_load && lane_slots[i]) begin
        slot_data <= lane_word[32*i +: 32];
      end else if (element_selected) begin
        slot_data <= element;
      end else begin
        slot_data <= pattern_element;
      end
    end

    assign beat[32*i +: 32] = slot_data;
  end

  // SPILL
  // The high half keeps its value on a two-element spill, where only the low half is loaded.
  assign spill_next = lane_pattern == PATTERN_ONE_SPILL ? {lane[2], lane[1]} : {spill[63:32], lane[2]};
  assign spill_clock_enable = (lane_load && (lane_pattern == PATTERN_ONE_SPILL || lane_pattern == PATTERN_TWO_SPILL))
                              || reset;

  cnb_clock_gate u_spill_clock_gate (
    .clk         (clk),
    .enable      (spill_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill <= spill_next;
  end

  // OUTPUT STROBES
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= push;
      beat_last <= push && push_last;
    end
  end

endmodule
