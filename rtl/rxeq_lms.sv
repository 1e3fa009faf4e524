// Sign-sign LMS: reduction of the tiles' counts and the integrators.
// Counts are summed over groups of four tiles at edge 14 and over the die at
// edge 15, where they are also shifted by the step exponents. At edge 16 each
// integrator adds its step, behind a clock gate that opens only for an
// update, a load or the reset.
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
  localparam int STEP_W = COUNT_W + 7;

  // Partial counts: 0 to 8 for the tap and DFE groups, -8 to 8 for levels.
  // Entry g * NTAPS + i is tap i of group g, and likewise for the levels.
  logic [GROUPS*NTAPS-1:0][3:0] tap_part;
  logic [GROUPS*NTAPS-1:0][3:0] tap_part_q;
  logic [GROUPS-1:0][3:0] dfe_part;
  logic [GROUPS-1:0][3:0] dfe_part_q;
  logic [GROUPS*8-1:0][4:0] lvl_part;
  logic [GROUPS*8-1:0][4:0] lvl_part_q;

  logic [NTAPS-1:0][STEP_W-1:0] tap_step;
  logic [NTAPS-1:0][STEP_W-1:0] tap_step_q;
  logic [STEP_W-1:0] dfe_step;
  logic [STEP_W-1:0] dfe_step_q;
  logic [7:0][STEP_W-1:0] lvl_step;
  logic [7:0][STEP_W-1:0] lvl_step_q;

  logic [NTAPS-1:0][TAP_W-1:0] tap_int;
  logic [DFE_INT_W-1:0] dfe_int;
  logic [7:0][LEVEL_INT_W-1:0] lvl_int;
  logic gate_enable;
  logic gated_clk;

  // Edge 14: groups of four neighbouring tiles
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      dfe_part[g] = '0;
      for (int i = 0; i < NTAPS; i++) begin
        tap_part[g*NTAPS+i] = '0;
      end
      for (int d = 0; d < 8; d++) begin
        lvl_part[g*8+d] = '0;
      end
      for (int t = 0; t < GROUP_TILES; t++) begin
        dfe_part[g] = dfe_part[g] + 4'(lms_dfe[2*(g*GROUP_TILES+t) +: 2]);
        for (int i = 0; i < NTAPS; i++) begin
          tap_part[g*NTAPS+i] = tap_part[g*NTAPS+i] + 4'(lms_tap[2*((g*GROUP_TILES+t)*NTAPS+i) +: 2]);
        end
        for (int d = 0; d < 8; d++) begin
          lvl_part[g*8+d] = lvl_part[g*8+d] + 5'(signed'(lms_lvl[3*((g*GROUP_TILES+t)*8+d) +: 3]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_part_q <= tap_part;
    dfe_part_q <= dfe_part;
    lvl_part_q <= lvl_part;
  end

  // Edge 15: totals of -32 to 32, shifted. Taps move against their count,
  // so theirs is formed as 32 - 2A here and every integrator only adds.
  function automatic logic [STEP_W-1:0] scale(input logic [COUNT_W-1:0] count, input logic [2:0] shift);
    return STEP_W'(signed'(count)) << shift;
  endfunction

  always_comb begin
    logic [5:0] agree;
    logic [COUNT_W-1:0] count;

    for (int i = 0; i < NTAPS; i++) begin
      agree = '0;
      for (int g = 0; g < GROUPS; g++) begin
        agree = agree + 6'(tap_part_q[g*NTAPS+i]);
      end
      count = COUNT_W'(32) - {agree, 1'b0};
      tap_step[i] = scale(count, k_tap);
    end

    agree = '0;
    for (int g = 0; g < GROUPS; g++) begin
      agree = agree + 6'(dfe_part_q[g]);
    end
    count = {agree, 1'b0} - COUNT_W'(32);
    dfe_step = scale(count, k_dfe);

    for (int d = 0; d < 8; d++) begin
      count = '0;
      for (int g = 0; g < GROUPS; g++) begin
        count = count + COUNT_W'(signed'(lvl_part_q[g*8+d]));
      end
      if (d >= 6 && !word_pam8) begin
        count = '0;
      end
      lvl_step[d] = scale(count, k_lvl);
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

  function automatic logic [TAP_W-1:0] add_tap(input logic [TAP_W-1:0] value,
                                               input logic [STEP_W-1:0] step);
    logic [TAP_W:0] sum;
    sum = {value[TAP_W-1], value} + (TAP_W + 1)'(signed'(step));
    if (sum[TAP_W] != sum[TAP_W-1]) begin
      return {sum[TAP_W], {(TAP_W - 1){~sum[TAP_W]}}};
    end
    return sum[TAP_W-1:0];
  endfunction

  function automatic logic [LEVEL_INT_W-1:0] add_level(input logic [LEVEL_INT_W-1:0] value,
                                                       input logic [STEP_W-1:0] step);
    logic [LEVEL_INT_W:0] sum;
    sum = {value[LEVEL_INT_W-1], value} + (LEVEL_INT_W + 1)'(signed'(step));
    if (sum[LEVEL_INT_W] != sum[LEVEL_INT_W-1]) begin
      return {sum[LEVEL_INT_W], {(LEVEL_INT_W - 1){~sum[LEVEL_INT_W]}}};
    end
    return sum[LEVEL_INT_W-1:0];
  endfunction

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
      for (int i = 0; i < NTAPS; i++) begin
        tap_int[i] <= add_tap(tap_int[i], tap_step_q[i]);
      end
      dfe_int <= add_tap(dfe_int, dfe_step_q);
      for (int d = 0; d < 8; d++) begin
        lvl_int[d] <= add_level(lvl_int[d], lvl_step_q[d]);
      end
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
