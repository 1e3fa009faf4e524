// Sign-sign LMS: reduction of the tiles' counts and the integrators.
// Counts are summed over groups of four tiles at edge 14 and over the die at
// edge 15, where they are also shifted by the step exponents. At edge 16 each
// integrator adds its step with saturation, behind a clock gate that opens
// only for an update, a load or the reset.
module rxeq_lms
  import rxeq_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [PAIRS*2*NTAPS-1:0] lms_tap,
  input  logic [PAIRS*2-1:0] lms_dfe,
  input  logic [PAIRS*24-1:0] lms_lvl,
  input  logic word_pam8,
  input  logic [2:0] k_tap,
  input  logic [2:0] k_dfe,
  input  logic [2:0] k_lvl,
  input  logic update,

  input  logic load,
  input  logic [NTAPS*COEF_W-1:0] preset_coef,
  input  logic [DFE_W-1:0] preset_dfe,
  input  logic [8*LEVEL_W-1:0] preset_level,

  output logic [NTAPS*COEF_W-1:0] coef,
  output logic [DFE_W-1:0] dfe,
  output logic [8*LEVEL_W-1:0] level
);

  localparam int GROUPS = 4;
  localparam int GROUP_TILES = PAIRS / GROUPS;
  localparam int FRAC = 12;
  localparam int TAP_W = COEF_W + FRAC;
  localparam int DFE_INT_W = DFE_W + FRAC;
  localparam int LEVEL_INT_W = LEVEL_W + FRAC;
  localparam int COUNT_W = 7;
  localparam int HALF_W = COUNT_W - 1;
  localparam int STEP_W = COUNT_W + 7;

  // Group values, all -4 to 4 except the level counts (-8 to 8)
  logic [GROUPS-1:0][NTAPS-1:0][3:0] tap_part;
  logic [GROUPS-1:0][NTAPS-1:0][3:0] tap_part_q;
  logic [GROUPS-1:0][3:0] dfe_part;
  logic [GROUPS-1:0][3:0] dfe_part_q;
  logic [GROUPS-1:0][7:0][4:0] lvl_part;
  logic [GROUPS-1:0][7:0][4:0] lvl_part_q;

  logic [NTAPS-1:0][STEP_W-1:0] tap_step;
  logic [NTAPS-1:0][STEP_W-1:0] tap_step_q;
  logic [STEP_W-1:0] dfe_step;
  logic [STEP_W-1:0] dfe_step_q;
  logic [7:0][STEP_W-1:0] lvl_step;
  logic [7:0][STEP_W-1:0] lvl_step_q;

  logic [NTAPS-1:0][TAP_W-1:0] tap_int;
  logic [NTAPS-1:0][TAP_W-1:0] tap_next;
  logic [DFE_INT_W-1:0] dfe_int;
  logic [DFE_INT_W-1:0] dfe_next;
  logic [7:0][LEVEL_INT_W-1:0] lvl_int;
  logic [7:0][LEVEL_INT_W-1:0] lvl_next;
  logic gate_enable;
  logic gated_clk;

  // Edge 14: groups of four tiles. A tap group sends 4 - A_g and the DFE
  // group A_g - 4, so the four groups add up to the half counts 16 - A and
  // A - 16 that edge 15 needs, with no constant left to add there.
  function automatic logic [3:0] count_sum(input logic [2*GROUP_TILES-1:0] counts);
    logic [3:0] total = '0;
    for (int t = 0; t < GROUP_TILES; t++) begin
      total = total + 4'(counts[2*t +: 2]);
    end
    return total;
  endfunction

  function automatic logic [4:0] vote_sum(input logic [3*GROUP_TILES-1:0] votes);
    logic [4:0] total = '0;
    for (int t = 0; t < GROUP_TILES; t++) begin
      total = total + 5'(signed'(votes[3*t +: 3]));
    end
    return total;
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [2*GROUP_TILES-1:0] dfe_counts;

    for (genvar t = 0; t < GROUP_TILES; t++) begin : g_dfe_tile
      assign dfe_counts[2*t +: 2] = lms_dfe[2*(g*GROUP_TILES+t) +: 2];
    end

    assign dfe_part[g] = count_sum(dfe_counts) - 4'(4);

    for (genvar i = 0; i < NTAPS; i++) begin : g_tap
      logic [2*GROUP_TILES-1:0] counts;

      for (genvar t = 0; t < GROUP_TILES; t++) begin : g_tile
        assign counts[2*t +: 2] = lms_tap[2*((g*GROUP_TILES+t)*NTAPS+i) +: 2];
      end

      assign tap_part[g][i] = 4'(4) - count_sum(counts);
    end

    for (genvar d = 0; d < 8; d++) begin : g_level
      logic [3*GROUP_TILES-1:0] votes;

      for (genvar t = 0; t < GROUP_TILES; t++) begin : g_tile
        assign votes[3*t +: 3] = lms_lvl[3*((g*GROUP_TILES+t)*8+d) +: 3];
      end

      assign lvl_part[g][d] = vote_sum(votes);
    end
  end

  always_ff @(posedge clk) begin
    tap_part_q <= tap_part;
    dfe_part_q <= dfe_part;
    lvl_part_q <= lvl_part;
  end

  // Edge 15: totals of -32 to 32, shifted. Taps move against their count,
  // so theirs is 32 - 2A and every integrator only adds.
  function automatic logic [STEP_W-1:0] scale(input logic [COUNT_W-1:0] count, input logic [2:0] shift);
    return STEP_W'(signed'(count)) << shift;
  endfunction

  logic [NTAPS-1:0][HALF_W-1:0] tap_half;
  logic [HALF_W-1:0] dfe_half;
  logic [7:0][COUNT_W-1:0] lvl_count;
  logic [GROUPS-1:0][HALF_W-1:0] dfe_rows;

  for (genvar i = 0; i < NTAPS; i++) begin : g_tap_total
    logic [GROUPS-1:0][HALF_W-1:0] rows;

    for (genvar g = 0; g < GROUPS; g++) begin : g_row
      assign rows[g] = HALF_W'(signed'(tap_part_q[g][i]));
    end

    rxeq_sum_tree #(
      .WIDTH(HALF_W),
      .ROWS (GROUPS)
    ) u_sum (
      .rows(rows),
      .sum (tap_half[i])
    );

    assign tap_step[i] = scale({tap_half[i], 1'b0}, k_tap);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_dfe_row
    assign dfe_rows[g] = HALF_W'(signed'(dfe_part_q[g]));
  end

  rxeq_sum_tree #(
    .WIDTH(HALF_W),
    .ROWS (GROUPS)
  ) u_dfe_sum (
    .rows(dfe_rows),
    .sum (dfe_half)
  );

  assign dfe_step = scale({dfe_half, 1'b0}, k_dfe);

  for (genvar d = 0; d < 8; d++) begin : g_level_total
    logic [GROUPS-1:0][COUNT_W-1:0] rows;

    for (genvar g = 0; g < GROUPS; g++) begin : g_row
      assign rows[g] = COUNT_W'(signed'(lvl_part_q[g][d]));
    end

    rxeq_sum_tree #(
      .WIDTH(COUNT_W),
      .ROWS (GROUPS)
    ) u_sum (
      .rows(rows),
      .sum (lvl_count[d])
    );

    if (d >= 6) begin : g_pam8_only
      assign lvl_step[d] = word_pam8 ? scale(lvl_count[d], k_lvl) : '0;
    end else begin : g_both
      assign lvl_step[d] = scale(lvl_count[d], k_lvl);
    end
  end

  always_ff @(posedge clk) begin
    tap_step_q <= tap_step;
    dfe_step_q <= dfe_step;
    lvl_step_q <= lvl_step;
  end

  // Edge 16: integrators. The gate opens only for a reset, a load or an
  // update, so the data path needs no hold branch.
  assign gate_enable = update | load | reset;

  rxeq_clock_gate u_gate (
    .clock      (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clock(gated_clk)
  );

  for (genvar i = 0; i < NTAPS; i++) begin : g_tap_add
    rxeq_saturating_add #(
      .WIDTH (TAP_W),
      .STEP_W(STEP_W)
    ) u_add (
      .value (tap_int[i]),
      .step  (tap_step_q[i]),
      .result(tap_next[i])
    );
  end

  rxeq_saturating_add #(
    .WIDTH (DFE_INT_W),
    .STEP_W(STEP_W)
  ) u_dfe_add (
    .value (dfe_int),
    .step  (dfe_step_q),
    .result(dfe_next)
  );

  for (genvar d = 0; d < 8; d++) begin : g_level_add
    rxeq_saturating_add #(
      .WIDTH (LEVEL_INT_W),
      .STEP_W(STEP_W)
    ) u_add (
      .value (lvl_int[d]),
      .step  (lvl_step_q[d]),
      .result(lvl_next[d])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int i = 0; i < NTAPS; i++) begin
        tap_int[i] <= (i == POST) ? TAP_W'(64 << FRAC) : '0;
      end
      dfe_int <= '0;
      for (int d = 0; d < 8; d++) begin
        lvl_int[d] <= LEVEL_INT_W'((16 * (2 * d - 7)) * (1 << FRAC));
      end
    end else if (load) begin
      for (int i = 0; i < NTAPS; i++) begin
        tap_int[i] <= {preset_coef[COEF_W*i +: COEF_W], FRAC'(0)};
      end
      dfe_int <= {preset_dfe, FRAC'(0)};
      for (int d = 0; d < 8; d++) begin
        lvl_int[d] <= {preset_level[LEVEL_W*d +: LEVEL_W], FRAC'(0)};
      end
    end else begin
      tap_int <= tap_next;
      dfe_int <= dfe_next;
      lvl_int <= lvl_next;
    end
  end

  // Parameters in use
  for (genvar i = 0; i < NTAPS; i++) begin : g_coef
    assign coef[COEF_W*i +: COEF_W] = tap_int[i][TAP_W-1:FRAC];
  end

  for (genvar d = 0; d < 8; d++) begin : g_level
    assign level[LEVEL_W*d +: LEVEL_W] = lvl_int[d][LEVEL_INT_W-1:FRAC];
  end

  assign dfe = dfe_int[DFE_INT_W-1:FRAC];

endmodule
