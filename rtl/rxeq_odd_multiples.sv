// One, three, five and seven times a signed value, by shift and add
module rxeq_odd_multiples #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]        value,
  output logic [3:0][WIDTH+2:0]   multiple
);

  localparam int OUT_W = WIDTH + 3;

  logic [OUT_W-1:0] extended;

  assign extended = {{3{value[WIDTH-1]}}, value};
  assign multiple[0] = extended;

  rxeq_prefix_adder #(.WIDTH(OUT_W)) times_three (
    .a        (extended << 1),
    .b        (extended),
    .carry_in (1'b0),
    .sum      (multiple[1])
  );

  rxeq_prefix_adder #(.WIDTH(OUT_W)) times_five (
    .a        (extended << 2),
    .b        (extended),
    .carry_in (1'b0),
    .sum      (multiple[2])
  );

  rxeq_prefix_adder #(.WIDTH(OUT_W)) times_seven (
    .a        (extended << 3),
    .b        (~extended),
    .carry_in (1'b1),
    .sum      (multiple[3])
  );

endmodule
