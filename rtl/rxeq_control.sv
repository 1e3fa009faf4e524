// Core side of the command handshake and the live control registers.
// The request from the APB bank is synchronized in two stages, and a command
// lands at the edge that first sees it high, provided the request has been
// seen low since the core reset ended. At that edge APPLY takes the staged
// control values and SNAPSHOT records the parameters of the word before.
module rxeq_control
  import rxeq_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Handshake and held data from the APB bank
  input  logic req,
  input  logic cmd_apply,
  input  logic cmd_load,
  input  logic cmd_snapshot,
  input  logic ctrl_pam8,
  input  logic ctrl_adapt,
  input  logic [GAIN_W-1:0] ctrl_gain,
  input  logic [2:0] ctrl_k_tap,
  input  logic [2:0] ctrl_k_dfe,
  input  logic [2:0] ctrl_k_lvl,
  output logic ack,

  // Parameters in use, for the snapshot
  input  logic [NTAPS-1:0][COEF_W-1:0] coef,
  input  logic [DFE_W-1:0] dfe,
  input  logic [7:0][LEVEL_W-1:0] level,

  output logic apply,
  output logic load,
  output logic [1:0] gen,
  output logic [GAIN_W-1:0] gain,
  output logic [2:0] k_tap,
  output logic [2:0] k_dfe,
  output logic [2:0] k_lvl,

  // Tags of the word captured at this edge
  output logic tag_pam8,
  output logic tag_adapt,
  output logic [1:0] tag_gen,

  output logic snap_pam8,
  output logic snap_adapt,
  output logic [NTAPS-1:0][COEF_W-1:0] snap_coef,
  output logic [DFE_W-1:0] snap_dfe,
  output logic [7:0][LEVEL_W-1:0] snap_level
);

  logic req_sync;
  logic req_seen_low;
  logic landing;
  logic pam8;
  logic adapt;

  // Request synchronizer resets high so that a stale request stays unseen
  rxeq_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk  (clk),
    .reset(reset),
    .d    (req),
    .q    (req_sync)
  );

  assign landing = req_sync & req_seen_low & ~ack;
  assign apply = landing & cmd_apply;
  assign load = apply & cmd_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_seen_low <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req_sync) begin
        req_seen_low <= 1'b1;
      end
      if (landing) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Live control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      pam8 <= 1'b1;
      adapt <= 1'b0;
      gen <= 2'd0;
      gain <= GAIN_W'(16);
      k_tap <= 3'd2;
      k_dfe <= 3'd2;
      k_lvl <= 3'd4;
    end else if (apply) begin
      pam8 <= ctrl_pam8;
      adapt <= ctrl_adapt;
      gen <= gen + 2'd1;
      gain <= ctrl_gain;
      k_tap <= ctrl_k_tap;
      k_dfe <= ctrl_k_dfe;
      k_lvl <= ctrl_k_lvl;
    end
  end

  assign tag_pam8 = apply ? ctrl_pam8 : pam8;
  assign tag_adapt = apply ? ctrl_adapt : adapt;
  assign tag_gen = apply ? gen + 2'd1 : gen;

  // Snapshot of the values before this edge. The core reset leaves these
  // registers alone: the APB bank may copy them at a pclk edge just after
  // rst_n falls, before it sees the reset, and they must not change then.
  // They change only at a landing outside reset, while the bank waits for the
  // acknowledge.
  always_ff @(posedge clk) begin
    if (!reset && landing && cmd_snapshot) begin
      snap_pam8 <= pam8;
      snap_adapt <= adapt;
      snap_coef <= coef;
      snap_dfe <= dfe;
      snap_level <= level;
    end
  end

endmodule
