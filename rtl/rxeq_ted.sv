// Timing error: sum of the tiles' Mueller-Muller terms, rounded and saturated
module rxeq_ted
  import rxeq_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [PAIRS-1:0][MM_W-1:0] mm_sum,
  input  logic word_valid,

  output logic [TED_W-1:0] ted_data,
  output logic ted_valid
);

  localparam int GROUPS = 4;
  localparam int GROUP_TILES = PAIRS / GROUPS;
  localparam int PART_W = MM_W + 2;
  localparam int SUM_W = MM_W + 4;

  logic [GROUPS-1:0][PART_W-1:0] part_q;
  logic [GROUPS-1:0][PART_W-1:0] part;
  logic [SUM_W-1:0] total;
  logic [SUM_W-5:0] rounded;
  logic [3:0] unused_fraction;
  logic [TED_W-1:0] saturated;

  // Full adders across a word: three operands to a sum and a carry row
  function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                  input logic [SUM_W-1:0] c);
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Partial sums of neighbouring tiles
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [SUM_W-1:0] first_sum;
    logic [SUM_W-1:0] first_carry;
    logic [SUM_W-1:0] second_sum;
    logic [SUM_W-1:0] second_carry;

    assign {first_carry, first_sum} = compress(SUM_W'(signed'(mm_sum[GROUP_TILES*g])),
                                               SUM_W'(signed'(mm_sum[GROUP_TILES*g+1])),
                                               SUM_W'(signed'(mm_sum[GROUP_TILES*g+2])));
    assign {second_carry, second_sum} = compress(first_sum, first_carry,
                                                 SUM_W'(signed'(mm_sum[GROUP_TILES*g+3])));
    assign part[g] = PART_W'(second_sum + second_carry);
  end

  always_ff @(posedge clk) begin
    part_q <= part;
  end

  // Final sum with the rounding constant
  always_comb begin
    logic [SUM_W-1:0] first_sum;
    logic [SUM_W-1:0] first_carry;
    logic [SUM_W-1:0] second_sum;
    logic [SUM_W-1:0] second_carry;
    logic [SUM_W-1:0] third_sum;
    logic [SUM_W-1:0] third_carry;

    {first_carry, first_sum} = compress(SUM_W'(signed'(part_q[0])), SUM_W'(signed'(part_q[1])),
                                        SUM_W'(signed'(part_q[2])));
    {second_carry, second_sum} = compress(first_sum, first_carry, SUM_W'(signed'(part_q[3])));
    {third_carry, third_sum} = compress(second_sum, second_carry, SUM_W'(8));
    total = third_sum + third_carry;
  end

  // Round at bit 4 with ties up, then saturate: the result overflows when
  // the bits above it are not copies of its sign
  assign rounded = total[SUM_W-1:4];
  assign unused_fraction = total[3:0];

  always_comb begin
    if (rounded[SUM_W-5:TED_W-1] == '0 || rounded[SUM_W-5:TED_W-1] == '1) begin
      saturated = rounded[TED_W-1:0];
    end else begin
      saturated = {rounded[SUM_W-5], {(TED_W - 1){~rounded[SUM_W-5]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !word_valid) begin
      ted_data <= '0;
    end else begin
      ted_data <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ted_valid <= 1'b0;
    end else begin
      ted_valid <= word_valid;
    end
  end

endmodule
