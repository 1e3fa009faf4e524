// Mueller-Muller term x_i * a[d_(i-1)] - x_(i-1) * a[d_i]
module rxeq_mm_term
  import rxeq_pkg::*;
(
  input  logic [3:0][SAMPLE_W+2:0]  current_multiple,
  input  logic [3:0][SAMPLE_W+2:0]  previous_multiple,
  input  logic                      previous_decision_positive,
  input  logic [1:0]                previous_decision_magnitude,
  input  logic                      current_decision_positive,
  input  logic [1:0]                current_decision_magnitude,
  output logic [MM_W-2:0]           term
);

  localparam int TERM_W = MM_W - 1;

  logic [SAMPLE_W+2:0] current_selected;
  logic [SAMPLE_W+2:0] previous_selected;
  logic [TERM_W-1:0] lead;
  logic [TERM_W-1:0] lag;
  logic [TERM_W-1:0] partial_sum;
  logic [TERM_W-1:0] partial_carry;

  assign current_selected = current_multiple[previous_decision_magnitude];
  assign previous_selected = previous_multiple[current_decision_magnitude];

  // Each product is negated as one's complement plus one. The two ones go
  // into bit 0 of the third row and bit 0 of the carry row.
  assign lead = {current_selected[SAMPLE_W+2], current_selected} ^ {TERM_W{~previous_decision_positive}};
  assign lag = {previous_selected[SAMPLE_W+2], previous_selected} ^ {TERM_W{current_decision_positive}};

  rxeq_carry_save #(.WIDTH(TERM_W)) compress (
    .a        (lead),
    .b        (lag),
    .c        ({{(TERM_W-1){1'b0}}, ~previous_decision_positive}),
    .carry_in (current_decision_positive),
    .sum      (partial_sum),
    .carry    (partial_carry)
  );

  rxeq_prefix_adder #(.WIDTH(TERM_W)) add (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .sum      (term)
  );

endmodule
