// ALOFI-RXEQ top level: sixteen equalizer tiles and the logic around them.
// The top captures each ADC word, hands every tile its window, closes the
// decision recurrence across the tiles with a prefix network over their
// look-ahead maps, and packs the results. It also runs the LMS integrators,
// the parameter broadcast and the APB register bank.
module rxeq_top
  import rxeq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SAMPLES*SAMPLE_W-1:0] adc_data,
  input  logic adc_valid,
  output logic [6*PAIRS-1:0] dec_data,
  output logic dec_valid,
  output logic [TED_W-1:0] ted_data,
  output logic ted_valid,

  input  logic pclk,
  input  logic presetn,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  localparam int LAST_TAG = 15;

  logic reset;
  logic unused_inputs;

  // Word tags, indexed by the edge of the word that wrote them
  logic hist_valid;
  logic hist_pam8;
  logic hist_adapt;
  logic [1:0] hist_gen;
  logic [LAST_TAG:2] tag_valid;
  logic [LAST_TAG:2] tag_pam8;
  logic [LAST_TAG:2] tag_adapt;
  logic [LAST_TAG:2][1:0] tag_gen;
  logic pin_pam8;
  logic pin_adapt;
  logic [1:0] pin_gen;

  // Tile connections
  logic [PAIRS-1:0][WIN*SAMPLE_W-1:0] win_data;
  wire [PAIRS-1:0][23:0] la_map;
  logic [PAIRS-1:0][2:0] la_entry;
  wire [PAIRS-1:0][5:0] dec_code;
  wire [PAIRS-1:0][MM_W-1:0] mm_sum;
  wire [PAIRS-1:0][2*NTAPS-1:0] lms_tap;
  wire [PAIRS-1:0][1:0] lms_dfe;
  wire [PAIRS-1:0][23:0] lms_lvl;
  wire [PAIRS-1:0] tile_scan_in;
  wire [PAIRS-1:0] tile_scan_out;
  logic [NTAPS*COEF_W-1:0] cfg_coef;
  logic [DFE_W-1:0] cfg_dfe;
  logic [7*THR_W-1:0] cfg_thr;
  logic [DFE_W-1:0] cfg_err_dfe;
  logic [8*LEVEL_W-1:0] cfg_err_lvl;
  logic [GAIN_W-1:0] cfg_err_gain;

  // Parameters and control
  logic [NTAPS-1:0][COEF_W-1:0] coef;
  logic [DFE_W-1:0] dfe;
  logic [7:0][LEVEL_W-1:0] level;
  logic [GAIN_W-1:0] gain;
  logic [2:0] k_tap;
  logic [2:0] k_dfe;
  logic [2:0] k_lvl;
  logic [1:0] gen;
  logic apply;
  logic load;
  logic lms_update;

  // Clock domain crossing
  logic req;
  logic ack;
  logic core_ready;
  logic cmd_apply;
  logic cmd_load;
  logic cmd_snapshot;
  logic ctrl_pam8;
  logic ctrl_adapt;
  logic [GAIN_W-1:0] ctrl_gain;
  logic [2:0] ctrl_k_tap;
  logic [2:0] ctrl_k_dfe;
  logic [2:0] ctrl_k_lvl;
  logic [NTAPS-1:0][COEF_W-1:0] preset_coef;
  logic [DFE_W-1:0] preset_dfe;
  logic [7:0][LEVEL_W-1:0] preset_level;
  logic snap_pam8;
  logic snap_adapt;
  logic [NTAPS-1:0][COEF_W-1:0] snap_coef;
  logic [DFE_W-1:0] snap_dfe;
  logic [7:0][LEVEL_W-1:0] snap_level;

  // Core reset
  rxeq_core_reset u_core_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .reset(reset),
    .ready(core_ready)
  );

  // Pin, history and window
  rxeq_window u_window (
    .clk      (clk),
    .reset    (reset),
    .adc_data (adc_data),
    .adc_valid(adc_valid),
    .tag_pam8 (pin_pam8),
    .tag_adapt(pin_adapt),
    .tag_gen  (pin_gen),
    .win_data (win_data),
    .win_valid(hist_valid),
    .win_pam8 (hist_pam8),
    .win_adapt(hist_adapt),
    .win_gen  (hist_gen)
  );

  // Tag pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      tag_pam8 <= '1;
      tag_adapt <= '0;
      tag_gen <= '0;
    end else begin
      tag_valid <= {tag_valid[LAST_TAG-1:2], hist_valid};
      tag_pam8 <= {tag_pam8[LAST_TAG-1:2], hist_pam8};
      tag_adapt <= {tag_adapt[LAST_TAG-1:2], hist_adapt};
      tag_gen <= {tag_gen[LAST_TAG-1:2], hist_gen};
    end
  end

  // Tiles
  for (genvar k = 0; k < PAIRS; k++) begin : g_tile
    if (k % 2 == 0) begin : g_south
      assign tile_scan_in[k] = scan_in[k/2];
    end else begin : g_north
      assign tile_scan_in[k] = tile_scan_out[k-1];
    end

    rxeq_tile u_tile (
      .clk         (clk),
      .win_data    (win_data[k]),
      .win_valid   (hist_valid),
      .win_pam8    (hist_pam8),
      .win_adapt   (hist_adapt),
      .cfg_coef    (cfg_coef),
      .cfg_dfe     (cfg_dfe),
      .cfg_thr     (cfg_thr),
      .la_map      (la_map[k]),
      .la_entry    (la_entry[k]),
      .dec_code    (dec_code[k]),
      .cfg_err_dfe (cfg_err_dfe),
      .cfg_err_lvl (cfg_err_lvl),
      .cfg_err_gain(cfg_err_gain),
      .mm_sum      (mm_sum[k]),
      .lms_tap     (lms_tap[k]),
      .lms_dfe     (lms_dfe[k]),
      .lms_lvl     (lms_lvl[k]),
      .scan_en     (scan_en),
      .scan_in     (tile_scan_in[k]),
      .scan_out    (tile_scan_out[k])
    );
  end

  // Scan chains 0 to 7 run through the two tiles of a column. Chain 8
  // belongs to the pclk domain and, like the top's own flops, is stitched
  // after synthesis.
  for (genvar c = 0; c < PAIRS / 2; c++) begin : g_chain
    assign scan_out[c] = tile_scan_out[2*c+1];
  end
  assign scan_out[8] = 1'b0;
  assign unused_inputs = scan_in[8] | tag_pam8[LAST_TAG];

  // Decision recurrence and outputs
  rxeq_prefix u_prefix (
    .clk      (clk),
    .reset    (reset),
    .la_map   (la_map),
    .word_pam8(tag_pam8[9]),
    .la_entry (la_entry)
  );

  rxeq_dec_pack u_dec_pack (
    .clk       (clk),
    .reset     (reset),
    .dec_code  (dec_code),
    .word_valid(tag_valid[11]),
    .word_pam8 (tag_pam8[11]),
    .dec_data  (dec_data),
    .dec_valid (dec_valid)
  );

  rxeq_ted u_ted (
    .clk       (clk),
    .reset     (reset),
    .mm_sum    (mm_sum),
    .word_valid(tag_valid[14]),
    .ted_data  (ted_data),
    .ted_valid (ted_valid)
  );

  // Adaptation. A word updates only in its own generation, and not at the
  // landing edge of an APPLY, so updates in flight across it are dropped.
  assign lms_update = tag_valid[15] & tag_adapt[15] & (tag_gen[15] == gen) & ~apply;

  rxeq_lms u_lms (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lms_tap     (lms_tap),
    .lms_dfe     (lms_dfe),
    .lms_lvl     (lms_lvl),
    .word_pam8   (tag_pam8[14]),
    .k_tap       (k_tap),
    .k_dfe       (k_dfe),
    .k_lvl       (k_lvl),
    .update      (lms_update),
    .load        (load),
    .preset_coef (preset_coef),
    .preset_dfe  (preset_dfe),
    .preset_level(preset_level),
    .coef        (coef),
    .dfe         (dfe),
    .level       (level)
  );

  rxeq_broadcast u_broadcast (
    .clk         (clk),
    .coef        (coef),
    .dfe         (dfe),
    .level       (level),
    .gain        (gain),
    .cfg_coef    (cfg_coef),
    .cfg_dfe     (cfg_dfe),
    .cfg_thr     (cfg_thr),
    .cfg_err_dfe (cfg_err_dfe),
    .cfg_err_lvl (cfg_err_lvl),
    .cfg_err_gain(cfg_err_gain)
  );

  // Commands and registers
  rxeq_control u_control (
    .clk         (clk),
    .reset       (reset),
    .req         (req),
    .cmd_apply   (cmd_apply),
    .cmd_load    (cmd_load),
    .cmd_snapshot(cmd_snapshot),
    .ctrl_pam8   (ctrl_pam8),
    .ctrl_adapt  (ctrl_adapt),
    .ctrl_gain   (ctrl_gain),
    .ctrl_k_tap  (ctrl_k_tap),
    .ctrl_k_dfe  (ctrl_k_dfe),
    .ctrl_k_lvl  (ctrl_k_lvl),
    .ack         (ack),
    .coef        (coef),
    .dfe         (dfe),
    .level       (level),
    .apply       (apply),
    .load        (load),
    .gen         (gen),
    .gain        (gain),
    .k_tap       (k_tap),
    .k_dfe       (k_dfe),
    .k_lvl       (k_lvl),
    .tag_pam8    (pin_pam8),
    .tag_adapt   (pin_adapt),
    .tag_gen     (pin_gen),
    .snap_pam8   (snap_pam8),
    .snap_adapt  (snap_adapt),
    .snap_coef   (snap_coef),
    .snap_dfe    (snap_dfe),
    .snap_level  (snap_level)
  );

  rxeq_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .rst_n       (rst_n),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .req         (req),
    .cmd_apply   (cmd_apply),
    .cmd_load    (cmd_load),
    .cmd_snapshot(cmd_snapshot),
    .ack         (ack),
    .core_ready  (core_ready),
    .ctrl_pam8   (ctrl_pam8),
    .ctrl_adapt  (ctrl_adapt),
    .ctrl_gain   (ctrl_gain),
    .ctrl_k_tap  (ctrl_k_tap),
    .ctrl_k_dfe  (ctrl_k_dfe),
    .ctrl_k_lvl  (ctrl_k_lvl),
    .preset_coef (preset_coef),
    .preset_dfe  (preset_dfe),
    .preset_level(preset_level),
    .snap_pam8   (snap_pam8),
    .snap_adapt  (snap_adapt),
    .snap_coef   (snap_coef),
    .snap_dfe    (snap_dfe),
    .snap_level  (snap_level)
  );

endmodule
