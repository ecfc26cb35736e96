// Beat former of one read path, turning words of four elements into groups of three.
module cnb_beat_former #(
  parameter int SLOTS = 1                        // vector slots with held elements of their own
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // READ CAPTURE, BETWEEN EDGES 1 AND 2
  input  logic [127:0]           word,
  input  logic                   word_new,
  // Only the basis path has more than one slot.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             word_slot,
  /* verilator lint_on UNUSEDSIGNAL */

  // FORMER REGISTER, EDGE 2
  input  logic                   group_load,
  input  logic [2:0]             group_pattern,  // 0 word, 1 to 3 held and word, 4 last element
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             group_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [95:0]            group,

  // PATHS INTO THE OPERAND REGISTERS, EDGE 3
  output logic [95:0]            bypass,
  output logic [SLOTS*32-1:0]    tail
);

  localparam logic [2:0] PATTERN_WORD = 3'd0;
  localparam logic [2:0] PATTERN_ONE_HELD = 3'd1;
  localparam logic [2:0] PATTERN_TWO_HELD = 3'd2;
  localparam logic [2:0] PATTERN_THREE_HELD = 3'd3;
  localparam logic [2:0] PATTERN_LAST = 3'd4;

  logic [95:0] held [SLOTS];              // positions 1 to 3 of the slot's last word
  logic [95:0] selected;
  logic [31:0] held_1;
  logic [31:0] held_2;
  logic [31:0] held_3;
  logic [31:0] word_0;
  logic [31:0] word_1;
  logic [31:0] word_2;
  logic [95:0] group_next;
  logic        group_clock_enable;
  logic        group_clk;

  // HELD ELEMENTS
  for (genvar v = 0; v < SLOTS; v++) begin : g_held
    logic        held_clock_enable;
    logic        held_clk;
    logic [95:0] elements;

    if (SLOTS == 1) begin : g_single
      assign held_clock_enable = word_new || reset;
    end else begin : g_slotted
      assign held_clock_enable = (word_new && word_slot == 2'(v)) || reset;
    end

    cnb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (held_clock_enable),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      elements <= word[127:32];
    end

    assign held[v] = elements;
    assign tail[32*v +: 32] = elements[95:64];
  end

  if (SLOTS == 1) begin : g_select_single
    assign selected = held[0];
  end else begin : g_select_slot
    assign selected = held[group_slot];
  end

  // ELEMENT SELECT
  assign held_1 = selected[31:0];
  assign held_2 = selected[63:32];
  assign held_3 = selected[95:64];
  assign word_0 = word[31:0];
  assign word_1 = word[63:32];
  assign word_2 = word[95:64];

  always_comb begin
    case (group_pattern)
      PATTERN_WORD: group_next = {word_2, word_1, word_0};
      PATTERN_ONE_HELD: group_next = {word_1, word_0, held_3};
      PATTERN_TWO_HELD: group_next = {word_0, held_3, held_2};
      PATTERN_THREE_HELD: group_next = {held_3, held_2, held_1};
      PATTERN_LAST: group_next = {64'd0, held_3};
      default: group_next = 96'd0;
    endcase
  end

  // FORMER REGISTER
  assign group_clock_enable = group_load || reset;

  cnb_clock_gate u_group_clock_gate (
    .clk         (clk),
    .enable      (group_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group <= group_next;
  end

  assign bypass = word[95:0];

endmodule
