// Tests z = y - b*a against the seven thresholds for one hypothesis. The
// lane takes q = -b*a ready-made from the edge 5 register, and each test is
// a carry-save step on 2y, 2q and ~S_j followed by a carry tree, so no z is
// formed. The count of thresholds met is left to the next stage, and so is
// the choice between the two corner distances 2z - S_0 and 2z - S_4 that
// the lane gives the PAM6 resolver.
module rxeq_slicer_lane
  import rxeq_pkg::*;
(
  input  logic [Y_W-1:0]         y,
  input  logic [DFE_W+2:0]       term,
  input  logic                   negated,
  input  logic [6:0][THR_W-1:0]  thresholds,
  output logic [6:0]             met,
  output logic [DFE_W+4:0]       low_distance,
  output logic [DFE_W+4:0]       high_distance
);

  // 2q needs DFE_W+4 bits, and one more covers the sum of three terms.
  localparam int CMP_W = DFE_W + 5;

  logic [CMP_W-1:0] twice_y;
  logic [CMP_W-1:0] twice_term;
  // 2y + 2q + 1 + ~S is 2z - S. Bit 0 of 2q carries the 1 of -S. For a
  // negated term the 2 that completes 2q goes into the two carry ins.
  assign twice_y = {{(CMP_W-Y_W-1){y[Y_W-1]}}, y, 1'b0};
  assign twice_term = {term[DFE_W+2], term, 1'b1};

  for (genvar index = 0; index < 7; index++) begin : tests
    logic [CMP_W-1:0] threshold;
    logic [CMP_W-1:0] partial_sum;
    logic [CMP_W-1:0] partial_carry;
    logic [CMP_W-1:0] total;

    assign threshold = ~{{(CMP_W-THR_W){thresholds[index][THR_W-1]}}, thresholds[index]};

    rxeq_carry_save #(.WIDTH(CMP_W)) compress (
      .a        (twice_y),
      .b        (twice_term),
      .c        (threshold),
      .carry_in (negated),
      .sum      (partial_sum),
      .carry    (partial_carry)
    );

    rxeq_prefix_adder #(.WIDTH(CMP_W)) add (
      .a        (partial_sum),
      .b        (partial_carry),
      .carry_in (negated),
      .sum      (total)
    );

    assign met[index] = ~total[CMP_W-1];
  end

  assign low_distance = tests[0].total;
  assign high_distance = tests[4].total;

endmodule
