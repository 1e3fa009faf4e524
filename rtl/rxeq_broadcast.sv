// Parameter broadcast, delayed so that word n sees P(n) at each tile stage.
// A register written at edge t holds P(t - s) after s stages, and each tile
// input registered at edge e of the word is fed from the stage with s = e - 1.
module rxeq_broadcast
  import rxeq_pkg::*;
(
  input  logic clk,

  input  logic [NTAPS-1:0][COEF_W-1:0] coef,
  input  logic [DFE_W-1:0] dfe,
  input  logic [7:0][LEVEL_W-1:0] level,
  input  logic [GAIN_W-1:0] gain,

  output logic [NTAPS*COEF_W-1:0] cfg_coef,
  output logic [DFE_W-1:0] cfg_dfe,
  output logic [7*THR_W-1:0] cfg_thr,
  output logic [DFE_W-1:0] cfg_err_dfe,
  output logic [8*LEVEL_W-1:0] cfg_err_lvl,
  output logic [GAIN_W-1:0] cfg_err_gain
);

  // b and G enter the tile one edge before the thresholds and the levels,
  // because the tile registers them raw and forms their multiples in the
  // next stage.
  localparam int DFE_STAGE = 3;
  localparam int THR_STAGE = 4;
  localparam int ERR_STAGE = 9;
  localparam int LEVEL_STAGE = 10;

  logic [ERR_STAGE:1][DFE_W-1:0] dfe_q;
  logic [LEVEL_STAGE:1][7:0][LEVEL_W-1:0] level_q;
  logic [ERR_STAGE:1][GAIN_W-1:0] gain_q;
  logic [6:0][THR_W-1:0] thr_q;

  // Slicing and error parameters
  always_ff @(posedge clk) begin
    cfg_coef <= coef;
    dfe_q[1] <= dfe;
    level_q[1] <= level;
    gain_q[1] <= gain;
    for (int s = 2; s <= ERR_STAGE; s++) begin
      dfe_q[s] <= dfe_q[s-1];
      gain_q[s] <= gain_q[s-1];
    end
    for (int s = 2; s <= LEVEL_STAGE; s++) begin
      level_q[s] <= level_q[s-1];
    end
  end

  // Thresholds S_j = L_j + L_j+1
  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++) begin
      thr_q[j] <= THR_W'(signed'(level_q[THR_STAGE-1][j])) + THR_W'(signed'(level_q[THR_STAGE-1][j+1]));
    end
  end

  assign cfg_dfe = dfe_q[DFE_STAGE];
  assign cfg_thr = thr_q;
  assign cfg_err_dfe = dfe_q[ERR_STAGE];
  assign cfg_err_lvl = level_q[LEVEL_STAGE];
  assign cfg_err_gain = gain_q[ERR_STAGE];

endmodule
