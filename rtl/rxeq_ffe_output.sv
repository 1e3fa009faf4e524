// One FFE output of the pair: Booth partial products, a carry-save tree and
// a Kogge-Stone final add. The tree is written on whole rows, and synthesis
// drops the constant bits at the row ends. The first levels run before the
// edge 3 register, the last four before edge 4, and the final add with
// rounding and saturation before edge 5.
module rxeq_ffe_output
  import rxeq_pkg::*;
(
  input  logic                          clk,
  input  logic [NTAPS-1:0][SAMPLE_W-1:0] samples,
  input  logic [NTAPS-1:0][COEF_W/2-1:0] digit_negative,
  input  logic [NTAPS-1:0][COEF_W/2-1:0] digit_one,
  input  logic [NTAPS-1:0][COEF_W/2-1:0] digit_two,
  output logic [Y_W-1:0]                y
);

  localparam int DIGITS = COEF_W / 2;
  localparam int PRODUCT_W = SAMPLE_W + 2;
  localparam int SUM_W = SAMPLE_W + COEF_W + $clog2(NTAPS);

  // c has 6 fraction bits and y has 1
  localparam int SHIFT = 5;

  function automatic int rows_after(int rows, int levels);
    int count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(int rows);
    int count = rows;
    int levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // Each partial product is sign-extended by the usual trick: its sign bit
  // is inverted and a constant -2^(2m+8) per product is summed once in the
  // constant row, along with the rounding half (16).
  function automatic logic [SUM_W-1:0] correction();
    logic [SUM_W-1:0] value = SUM_W'(1 << (SHIFT - 1));
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - SUM_W'(NTAPS) * (SUM_W'(1) << (2 * digit + PRODUCT_W - 1));
    end
    return value;
  endfunction

  // Rows: DIGITS * NTAPS partial products, digit-major so that a triple
  // shares one span, then the last digit's negate bits of taps 1 and up,
  // then the constant row, which has room for the negate bit of tap 0.
  localparam int PRODUCT_ROWS = DIGITS * NTAPS;
  localparam int ROWS = PRODUCT_ROWS + NTAPS;
  localparam int LEVELS = levels_to_two(ROWS);
  localparam int LATE_LEVELS = 4;
  localparam int SPLIT = LEVELS - LATE_LEVELS;
  localparam int SPLIT_ROWS = rows_after(ROWS, SPLIT);
  localparam int NEGATE_COLUMN = 2 * (DIGITS - 1);

  logic [ROWS-1:0][SUM_W-1:0] product_rows;
  logic [SPLIT_ROWS-1:0][SUM_W-1:0] split_rows;
  logic [1:0][SUM_W-1:0] final_rows;
  logic [SUM_W-1:0] total;
  logic [Y_W-1:0] rounded;
  logic overflow;

  // Booth partial products
  for (genvar tap = 0; tap < NTAPS; tap++) begin : taps
    logic [PRODUCT_W-1:0] extended;

    assign extended = {{2{samples[tap][SAMPLE_W-1]}}, samples[tap]};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : digits
      logic [PRODUCT_W-1:0] selected;
      logic [PRODUCT_W-1:0] product;

      assign selected = ({PRODUCT_W{digit_one[tap][digit]}} & extended)
          | ({PRODUCT_W{digit_two[tap][digit]}} & {extended[PRODUCT_W-2:0], 1'b0});
      assign product = selected ^ {PRODUCT_W{digit_negative[tap][digit]}};

      if (digit == 0) begin : first
        assign product_rows[tap] = SUM_W'({~product[PRODUCT_W-1], product[PRODUCT_W-2:0]});
      end else begin : later
        assign product_rows[digit*NTAPS+tap] =
            (SUM_W'({~product[PRODUCT_W-1], product[PRODUCT_W-2:0]}) << (2 * digit))
            | (SUM_W'(digit_negative[tap][digit-1]) << (2 * digit - 2));
      end
    end

    if (tap > 0) begin : negate
      assign product_rows[PRODUCT_ROWS+tap-1] = SUM_W'(digit_negative[tap][DIGITS-1]) << NEGATE_COLUMN;
    end
  end

  assign product_rows[ROWS-1] = correction() | (SUM_W'(digit_negative[0][DIGITS-1]) << NEGATE_COLUMN);

  // carry-save tree, split by the edge 3 register
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int ROWS_IN = rows_after(ROWS, level);
    localparam int TRIPLES = ROWS_IN / 3;
    localparam int REST = ROWS_IN % 3;

    logic [ROWS_IN-1:0][SUM_W-1:0] rows_in;
    logic [2*TRIPLES+REST-1:0][SUM_W-1:0] rows_out;

    if (level == 0) begin : first
      assign rows_in = product_rows;
    end else if (level == SPLIT) begin : registered
      assign rows_in = split_rows;
    end else begin : chained
      assign rows_in = tree[level-1].rows_out;
    end

    for (genvar triple = 0; triple < TRIPLES; triple++) begin : compress
      rxeq_carry_save #(.WIDTH(SUM_W)) adder (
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

  always_ff @(posedge clk) begin
    split_rows <= tree[SPLIT-1].rows_out;
    final_rows <= tree[LEVELS-1].rows_out;
  end

  // final add, round, saturate
  rxeq_prefix_adder #(.WIDTH(SUM_W)) final_adder (
    .a        (final_rows[0]),
    .b        (final_rows[1]),
    .carry_in (1'b0),
    .sum      (total)
  );

  assign overflow = (total[SUM_W-1:SHIFT+Y_W-1] != {(SUM_W-SHIFT-Y_W+1){total[SUM_W-1]}});
  assign rounded = overflow ? {total[SUM_W-1], {(Y_W-1){~total[SUM_W-1]}}} : total[SHIFT+Y_W-1:SHIFT];

  always_ff @(posedge clk) begin
    y <= rounded;
  end

endmodule
