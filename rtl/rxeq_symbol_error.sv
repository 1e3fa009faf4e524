// Signs of the tap error z - G*a[d] and the level error z - L_d of one
// symbol, with z = y - b*a[p] for the previous symbol's decision p. Each is
// the sign of a three-term sum. A negated term is its one's complement, and
// the missing ones go into bit 0 of the carry row and the final carry in.
module rxeq_symbol_error
  import rxeq_pkg::*;
(
  input  logic [Y_W-1:0]              y,
  input  logic [3:0][DFE_W+2:0]       dfe_multiple,
  input  logic [3:0][DFE_W+2:0]       gain_multiple,
  input  logic [7:0][LEVEL_W-1:0]     levels,
  input  logic                        previous_positive,
  input  logic [1:0]                  previous_magnitude,
  input  logic [2:0]                  decision,
  input  logic                        decision_positive,
  input  logic [1:0]                  decision_magnitude,
  output logic                        tap_negative,
  output logic                        level_negative
);

  localparam int ERR_W = DFE_W + 5;

  logic [ERR_W-1:0] extended_y;
  logic [ERR_W-1:0] dfe_term;
  logic [ERR_W-1:0] gain_term;
  logic [ERR_W-1:0] level_term;
  logic [ERR_W-1:0] tap_sum;
  logic [ERR_W-1:0] tap_carry;
  logic [ERR_W-1:0] tap_total;
  logic [ERR_W-1:0] level_sum;
  logic [ERR_W-1:0] level_carry;
  logic [ERR_W-1:0] level_total;
  logic [DFE_W+2:0] dfe_selected;
  logic [DFE_W+2:0] gain_selected;
  logic [LEVEL_W-1:0] level_selected;

  assign dfe_selected = dfe_multiple[previous_magnitude];
  assign gain_selected = gain_multiple[decision_magnitude];
  assign level_selected = levels[decision];

  // -b*a[p] and -G*a[d] as one's complement when a is positive
  assign extended_y = {{(ERR_W-Y_W){y[Y_W-1]}}, y};
  assign dfe_term = {{2{dfe_selected[DFE_W+2]}}, dfe_selected} ^ {ERR_W{previous_positive}};
  assign gain_term = {{2{gain_selected[DFE_W+2]}}, gain_selected} ^ {ERR_W{decision_positive}};
  assign level_term = ~{{(ERR_W-LEVEL_W){level_selected[LEVEL_W-1]}}, level_selected};

  // tap error
  rxeq_carry_save #(.WIDTH(ERR_W)) tap_compress (
    .a        (extended_y),
    .b        (dfe_term),
    .c        (gain_term),
    .carry_in (previous_positive),
    .sum      (tap_sum),
    .carry    (tap_carry)
  );

  rxeq_prefix_adder #(.WIDTH(ERR_W)) tap_add (
    .a        (tap_sum),
    .b        (tap_carry),
    .carry_in (decision_positive),
    .sum      (tap_total)
  );

  // level error
  rxeq_carry_save #(.WIDTH(ERR_W)) level_compress (
    .a        (extended_y),
    .b        (dfe_term),
    .c        (level_term),
    .carry_in (previous_positive),
    .sum      (level_sum),
    .carry    (level_carry)
  );

  rxeq_prefix_adder #(.WIDTH(ERR_W)) level_add (
    .a        (level_sum),
    .b        (level_carry),
    .carry_in (1'b1),
    .sum      (level_total)
  );

  assign tap_negative = tap_total[ERR_W-1];
  assign level_negative = level_total[ERR_W-1];

endmodule
