// Sum of ROWS rows modulo 2^WIDTH: a carry-save tree and a Kogge-Stone add
module rxeq_sum_tree #(
  parameter int WIDTH = 16,
  parameter int ROWS = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum
);

  function automatic int rows_after(int count, int levels);
    int remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int levels_to_two(int count);
    int remaining = count;
    int levels = 0;
    while (remaining > 2) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_to_two(ROWS);

  logic [1:0][WIDTH-1:0] final_rows;

  // carry-save levels
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int ROWS_IN = rows_after(ROWS, level);
    localparam int TRIPLES = ROWS_IN / 3;
    localparam int REST = ROWS_IN % 3;

    logic [ROWS_IN-1:0][WIDTH-1:0] rows_in;
    logic [2*TRIPLES+REST-1:0][WIDTH-1:0] rows_out;

    if (level == 0) begin : first
      assign rows_in = rows;
    end else begin : chained
      assign rows_in = tree[level-1].rows_out;
    end

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : compress
      rxeq_carry_save #(.WIDTH(WIDTH)) adder (
        .a        (rows_in[3*triple]),
        .b        (rows_in[3*triple+1]),
        .c        (rows_in[3*triple+2]),
        .carry_in (1'b0),
        .sum      (rows_out[triple]),
        .carry    (rows_out[TRIPLES+triple])
      );
    end

    for (genvar row = 0; row < REST; row++) begin : pass
      assign rows_out[2*TRIPLES+row] = rows_in[3*TRIPLES+row];
    end
  end

  if (LEVELS == 0) begin : direct
    assign final_rows = rows;
  end else begin : reduced
    assign final_rows = tree[LEVELS-1].rows_out;
  end

  // final add
  rxeq_prefix_adder #(.WIDTH(WIDTH)) final_adder (
    .a        (final_rows[0]),
    .b        (final_rows[1]),
    .carry_in (1'b0),
    .sum      (sum)
  );

endmodule
