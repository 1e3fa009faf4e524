// Resolves the pair decision under one hypothesis. The second symbol's level
// is selected by the first symbol's level, and in PAM6 a corner point moves
// one level in, the symbol with the smaller corner distance or the second
// one on a tie. The corner test and the distance comparison work from the
// threshold flags, so they run beside the level counts and the select.
module rxeq_resolver
  import rxeq_pkg::*;
(
  input  logic [2:0]              first_level,
  input  logic [7:0][2:0]         second_levels,
  input  logic                    pam8,
  input  logic [4:0]              first_met,
  input  logic [DFE_W+4:0]        first_low_distance,
  input  logic [DFE_W+4:0]        first_high_distance,
  input  logic [1:0][4:0]         second_met,
  input  logic [1:0][DFE_W+4:0]   second_low_distance,
  input  logic [1:0][DFE_W+4:0]   second_high_distance,
  output logic [2:0]              first,
  output logic [2:0]              second
);

  localparam int DIST_W = DFE_W + 5;
  localparam int DIFF_W = DIST_W + 1;

  logic [2:0] second_level;
  logic [DIST_W-1:0] first_distance;
  logic first_below;
  logic first_edge;
  logic [1:0] second_below;
  logic [1:0] second_edge;
  logic [1:0] first_moves;
  logic corner;
  logic move_first;
  logic move_second_up;

  // A PAM6 level is 0 when no threshold is met and 5 when all five are.
  assign first_below = ~first_met[0];
  assign first_edge = (first_met == 5'b00000) || (first_met == 5'b11111);
  assign first_distance = first_below ? first_low_distance : first_high_distance;

  // The distance is D = 2z - S_4 above S_0 and D = S_0 - 2z below it, and
  // each lane keeps R = 2z - S_j. D0 < D1 holds when D1 - D0 - 1 >= 0,
  // which is (R1 ^ below1) + (R0 ^ ~below0) plus below1 - below0, a
  // constant row of -1, 0 or +1.
  for (genvar lane = 0; lane < 2; lane++) begin : candidates
    logic [DIST_W-1:0] second_distance;
    logic [DIFF_W-1:0] second_term;
    logic [DIFF_W-1:0] first_term;
    logic [DIFF_W-1:0] adjust;
    logic [DIFF_W-1:0] partial_sum;
    logic [DIFF_W-1:0] partial_carry;
    logic [DIFF_W-1:0] total;

    assign second_below[lane] = ~second_met[lane][0];
    assign second_edge[lane] = (second_met[lane] == 5'b00000) || (second_met[lane] == 5'b11111);
    assign second_distance = second_below[lane] ? second_low_distance[lane] : second_high_distance[lane];

    assign second_term = {second_distance[DIST_W-1], second_distance} ^ {DIFF_W{second_below[lane]}};
    assign first_term = {first_distance[DIST_W-1], first_distance} ^ {DIFF_W{~first_below}};
    assign adjust = {{(DIFF_W-1){first_below & ~second_below[lane]}}, first_below ^ second_below[lane]};

    rxeq_carry_save #(.WIDTH(DIFF_W)) compress (
      .a        (second_term),
      .b        (first_term),
      .c        (adjust),
      .carry_in (1'b0),
      .sum      (partial_sum),
      .carry    (partial_carry)
    );

    rxeq_prefix_adder #(.WIDTH(DIFF_W)) add (
      .a        (partial_sum),
      .b        (partial_carry),
      .carry_in (1'b0),
      .sum      (total)
    );

    assign first_moves[lane] = ~total[DIFF_W-1];
  end

  // At a corner the second symbol was sliced in lane 0 or lane 5.
  assign corner = ~pam8 & first_edge & (first_below ? second_edge[0] : second_edge[1]);
  assign move_first = first_below ? first_moves[0] : first_moves[1];
  assign move_second_up = first_below ? second_below[0] : second_below[1];
  assign second_level = second_levels[first_level];

  always_comb begin
    first = first_level;
    second = second_level;
    if (corner && move_first) begin
      first = first_below ? 3'd1 : 3'd4;
    end
    if (corner && !move_first) begin
      second = move_second_up ? 3'd1 : 3'd4;
    end
  end

endmodule
