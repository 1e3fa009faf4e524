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
  // One bit more than four terms need, because the first group also
  // carries the rounding half and can reach 8196.
  localparam int PART_W = MM_W + 3;
  localparam int SUM_W = MM_W + 4;

  logic [GROUPS-1:0][PART_W-1:0] part;
  logic [GROUPS-1:0][PART_W-1:0] part_q;
  logic [GROUPS-1:0][SUM_W-1:0] rows;
  logic [SUM_W-1:0] total;
  logic [SUM_W-5:0] rounded;
  logic [3:0] unused_fraction;
  logic [TED_W-1:0] saturated;

  // Edge 14: the four tiles of two neighbouring columns. The first group
  // also takes the rounding half, which keeps it out of edge 15.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int ROWS = (g == 0) ? GROUP_TILES + 1 : GROUP_TILES;

    logic [ROWS-1:0][PART_W-1:0] tiles;

    for (genvar t = 0; t < GROUP_TILES; t++) begin : g_tile
      assign tiles[t] = PART_W'(signed'(mm_sum[GROUP_TILES*g+t]));
    end

    if (g == 0) begin : g_round
      assign tiles[GROUP_TILES] = PART_W'(8);
    end

    rxeq_sum_tree #(
      .WIDTH(PART_W),
      .ROWS (ROWS)
    ) u_sum (
      .rows(tiles),
      .sum (part[g])
    );
  end

  always_ff @(posedge clk) begin
    part_q <= part;
  end

  // Edge 15: four partial sums
  for (genvar g = 0; g < GROUPS; g++) begin : g_row
    assign rows[g] = SUM_W'(signed'(part_q[g]));
  end

  rxeq_sum_tree #(
    .WIDTH(SUM_W),
    .ROWS (GROUPS)
  ) u_total (
    .rows(rows),
    .sum (total)
  );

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
