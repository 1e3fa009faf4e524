// APB3 register bank in the pclk domain.
// Ordinary accesses complete without wait states. A CMD write raises the
// request to the core and holds it, with the command and the staged registers,
// until the synchronized acknowledge comes back. A core reset seen meanwhile
// ends the access with an error instead.
module rxeq_apb
  import rxeq_pkg::*;
(
  input  logic pclk,
  input  logic presetn,
  input  logic rst_n,

  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  // Handshake with the core
  output logic req,
  output logic cmd_apply,
  output logic cmd_load,
  output logic cmd_snapshot,
  input  logic ack,
  input  logic core_ready,

  // Staged registers
  output logic ctrl_pam8,
  output logic ctrl_adapt,
  output logic [GAIN_W-1:0] ctrl_gain,
  output logic [2:0] ctrl_k_tap,
  output logic [2:0] ctrl_k_dfe,
  output logic [2:0] ctrl_k_lvl,
  output logic [NTAPS-1:0][COEF_W-1:0] preset_coef,
  output logic [DFE_W-1:0] preset_dfe,
  output logic [7:0][LEVEL_W-1:0] preset_level,

  // Snapshot registers of the core
  input  logic snap_pam8,
  input  logic snap_adapt,
  input  logic [NTAPS-1:0][COEF_W-1:0] snap_coef,
  input  logic [DFE_W-1:0] snap_dfe,
  input  logic [7:0][LEVEL_W-1:0] snap_level
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAM = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_GAIN = 12'h00C;
  localparam logic [11:0] ADDR_STEP = 12'h010;
  localparam logic [11:0] ADDR_CMD = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_COEF = 12'h040;
  localparam logic [11:0] ADDR_DFE = 12'h080;
  localparam logic [11:0] ADDR_LEVEL = 12'h0A0;
  localparam logic [11:0] ADDR_SCTRL = 12'h100;
  localparam logic [11:0] ADDR_SCOEF = 12'h140;
  localparam logic [11:0] ADDR_SDFE = 12'h180;
  localparam logic [11:0] ADDR_SLEVEL = 12'h1A0;
  localparam logic [31:0] ID_VALUE = 32'h5258_4551;

  logic bank_live;
  logic reset;
  logic ack_sync;
  logic ready_hold;
  logic request_enable;
  logic ready_meta;
  logic ready_sync;
  logic core_down;

  logic access;
  logic [3:0] index;
  logic coef_hit;
  logic level_hit;
  logic scoef_hit;
  logic slevel_hit;
  logic mapped;
  logic cmd_write;
  logic cmd_busy;
  logic cmd_done;
  logic write_enable;
  logic unused_wdata;

  logic sctrl_pam8;
  logic sctrl_adapt;
  logic [NTAPS-1:0][COEF_W-1:0] scoef;
  logic [DFE_W-1:0] sdfe;
  logic [7:0][LEVEL_W-1:0] slevel;

  // Resets and synchronizers
  rxeq_reset_sync u_reset_sync (
    .clk   (pclk),
    .arst_n(presetn),
    .rst_n (bank_live)
  );

  assign reset = ~bank_live;

  // The acknowledge and the core's ready bit follow the core, not the bank,
  // so they are not reset with it.
  rxeq_sync u_ack_sync (
    .clk  (pclk),
    .reset(1'b0),
    .d    (ack),
    .q    (ack_sync)
  );

  // core_down records a core reset for the bank. rst_n clears ready_hold
  // asynchronously, so that no pulse is missed, also while pclk is at rest;
  // the core's ready bit is low from the fall of rst_n until e1+17, so
  // ready_hold stays low until the core has left that same reset. ready_hold
  // is the first stage of a three-stage synchronizer. Its last stage gives
  // core_down, so every register and port of the bank sees one synchronized
  // value: set at the second pclk edge after rst_n falls, clear at the third
  // after e1+17.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_hold <= 1'b0;
    end else begin
      ready_hold <= core_ready;
    end
  end

  always_ff @(posedge pclk) begin
    ready_meta <= ready_hold;
    ready_sync <= ready_meta;
  end

  // A short core reset can end before the bank sees core_down, so the request
  // may rise only at an edge that follows one at which the core was running,
  // with no fall of rst_n since. The core then cannot leave a reset and take
  // a request before the bank has seen that reset, because it is held in
  // reset for at least 17 clk cycles, longer than a pclk cycle. Only req
  // reads this flop; the core synchronizes req.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
    end else begin
      request_enable <= core_ready;
    end
  end

  assign core_down = ~ready_sync;

  // Address decode
  assign access = apb_sel & apb_enable;
  assign index = apb_addr[5:2];
  assign coef_hit = apb_addr[11:6] == ADDR_COEF[11:6] && apb_addr[1:0] == 2'd0 && 32'(index) < NTAPS;
  assign level_hit = apb_addr[11:5] == ADDR_LEVEL[11:5] && apb_addr[1:0] == 2'd0;
  assign scoef_hit = apb_addr[11:6] == ADDR_SCOEF[11:6] && apb_addr[1:0] == 2'd0 && 32'(index) < NTAPS;
  assign slevel_hit = apb_addr[11:5] == ADDR_SLEVEL[11:5] && apb_addr[1:0] == 2'd0;

  always_comb begin
    mapped = coef_hit | level_hit | scoef_hit | slevel_hit;
    case (apb_addr)
      ADDR_ID, ADDR_PARAM, ADDR_CTRL, ADDR_GAIN, ADDR_STEP, ADDR_CMD, ADDR_STATUS,
      ADDR_DFE, ADDR_SCTRL, ADDR_SDFE: begin
        mapped = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Read data
  always_comb begin
    apb_rdata = '0;
    case (apb_addr)
      ADDR_ID: apb_rdata = ID_VALUE;
      ADDR_PARAM: apb_rdata = {16'd0, 8'(PRE), 8'(NTAPS)};
      ADDR_CTRL: apb_rdata = {30'd0, ctrl_adapt, ctrl_pam8};
      ADDR_GAIN: apb_rdata = 32'(ctrl_gain);
      ADDR_STEP: apb_rdata = {21'd0, ctrl_k_lvl, 1'b0, ctrl_k_dfe, 1'b0, ctrl_k_tap};
      ADDR_STATUS: apb_rdata = {31'd0, ~core_down};
      ADDR_DFE: apb_rdata = 32'(preset_dfe);
      ADDR_SCTRL: apb_rdata = {30'd0, sctrl_adapt, sctrl_pam8};
      ADDR_SDFE: apb_rdata = 32'(sdfe);
      default: begin
        if (coef_hit) begin
          apb_rdata = 32'(preset_coef[index]);
        end else if (level_hit) begin
          apb_rdata = 32'(preset_level[index[2:0]]);
        end else if (scoef_hit) begin
          apb_rdata = 32'(scoef[index]);
        end else if (slevel_hit) begin
          apb_rdata = 32'(slevel[index[2:0]]);
        end
      end
    endcase
  end

  // Ready and error. A command waits for the acknowledge unless the core is
  // down, in which case it ends at once with an error.
  assign cmd_write = access & apb_write & (apb_addr == ADDR_CMD) & (apb_wdata[2:0] != 3'd0);
  assign cmd_done = cmd_busy & req & ack_sync;
  assign apb_ready = bank_live & ~(cmd_write & ~core_down & ~cmd_done);
  assign apb_slverr = access & apb_ready & (~mapped | (cmd_write & core_down));
  assign write_enable = access & apb_write & bank_live & mapped;
  assign unused_wdata = ^apb_wdata[31:11];

  // Command handshake. A new request waits for the acknowledge of the
  // previous one to fall.
  always_ff @(posedge pclk) begin
    if (reset) begin
      cmd_busy <= 1'b0;
      req <= 1'b0;
      cmd_apply <= 1'b0;
      cmd_load <= 1'b0;
      cmd_snapshot <= 1'b0;
    end else if (cmd_write) begin
      if (core_down || cmd_done) begin
        cmd_busy <= 1'b0;
        req <= 1'b0;
      end else if (!cmd_busy) begin
        cmd_busy <= 1'b1;
        req <= ~ack_sync & request_enable;
        cmd_apply <= apb_wdata[0];
        cmd_load <= apb_wdata[1];
        cmd_snapshot <= apb_wdata[2];
      end else if (!ack_sync && request_enable) begin
        req <= 1'b1;
      end
    end
  end

  // Staged registers
  always_ff @(posedge pclk) begin
    if (reset) begin
      ctrl_pam8 <= 1'b1;
      ctrl_adapt <= 1'b0;
      ctrl_gain <= GAIN_W'(16);
      ctrl_k_tap <= 3'd2;
      ctrl_k_dfe <= 3'd2;
      ctrl_k_lvl <= 3'd4;
      for (int i = 0; i < NTAPS; i++) begin
        preset_coef[i] <= (i == POST) ? COEF_W'(64) : '0;
      end
      preset_dfe <= '0;
      for (int d = 0; d < 8; d++) begin
        preset_level[d] <= LEVEL_W'(16 * (2 * d - 7));
      end
    end else if (write_enable) begin
      if (apb_addr == ADDR_CTRL) begin
        ctrl_pam8 <= apb_wdata[0];
        ctrl_adapt <= apb_wdata[1];
      end
      if (apb_addr == ADDR_GAIN) begin
        ctrl_gain <= apb_wdata[GAIN_W-1:0];
      end
      if (apb_addr == ADDR_STEP) begin
        ctrl_k_tap <= apb_wdata[2:0];
        ctrl_k_dfe <= apb_wdata[6:4];
        ctrl_k_lvl <= apb_wdata[10:8];
      end
      if (coef_hit) begin
        preset_coef[index] <= apb_wdata[COEF_W-1:0];
      end
      if (apb_addr == ADDR_DFE) begin
        preset_dfe <= apb_wdata[DFE_W-1:0];
      end
      if (level_hit) begin
        preset_level[index[2:0]] <= apb_wdata[LEVEL_W-1:0];
      end
    end
  end

  // Snapshot copy when a SNAPSHOT completes without error
  always_ff @(posedge pclk) begin
    if (reset) begin
      sctrl_pam8 <= 1'b0;
      sctrl_adapt <= 1'b0;
      scoef <= '0;
      sdfe <= '0;
      slevel <= '0;
    end else if (cmd_write && cmd_done && !core_down && cmd_snapshot) begin
      sctrl_pam8 <= snap_pam8;
      sctrl_adapt <= snap_adapt;
      scoef <= snap_coef;
      sdfe <= snap_dfe;
      slevel <= snap_level;
    end
  end

endmodule
