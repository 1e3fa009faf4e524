// Integrator update: value plus a sign-extended step, saturated to WIDTH bits
module rxeq_saturating_add #(
  parameter int WIDTH = 20,
  parameter int STEP_W = 14
) (
  input  logic [WIDTH-1:0]  value,
  input  logic [STEP_W-1:0] step,
  output logic [WIDTH-1:0]  result
);

  logic [WIDTH-1:0] sum;
  logic overflow;

  rxeq_prefix_adder #(.WIDTH(WIDTH)) add (
    .a        (value),
    .b        ({{(WIDTH-STEP_W){step[STEP_W-1]}}, step}),
    .carry_in (1'b0),
    .sum      (sum)
  );

  // Only operands of one sign can overflow, and then the sum's sign differs
  // from theirs. The limit follows the value's sign, which is known early,
  // so the late sum bit only steers the final select.
  assign overflow = (value[WIDTH-1] == step[STEP_W-1]) && (sum[WIDTH-1] != value[WIDTH-1]);
  assign result = overflow ? {value[WIDTH-1], {(WIDTH-1){~value[WIDTH-1]}}} : sum;

endmodule
