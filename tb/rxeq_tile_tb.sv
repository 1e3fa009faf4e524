`timescale 1ps/1ps

// Self-checking bench for one rxeq_tile, run as +test=NAME from the project root
module rxeq_tile_tb;
  import rxeq_pkg::*;

  localparam int MAX_LINES = 1 << 16;
  localparam longint CLK_PERIOD = 853;
  localparam longint CLK_HIGH = 427;
  localparam int REPORT_LIMIT = 10;

  // Stimulus fields
  localparam int WIN_DATA_W = SAMPLE_W * WIN;
  localparam int S_VALID = WIN_DATA_W;
  localparam int S_PAM8 = S_VALID + 1;
  localparam int S_ADAPT = S_VALID + 2;
  localparam int S_COEF = S_VALID + 3;
  localparam int COEF_ALL_W = COEF_W * NTAPS;
  localparam int S_DFE = S_COEF + COEF_ALL_W;
  localparam int THR_ALL_W = THR_W * 7;
  localparam int S_THR = S_DFE + DFE_W;
  localparam int S_ENTRY = S_THR + THR_ALL_W;
  localparam int S_ERR_DFE = S_ENTRY + 3;
  localparam int LVL_ALL_W = LEVEL_W * 8;
  localparam int S_ERR_LVL = S_ERR_DFE + DFE_W;
  localparam int S_ERR_GAIN = S_ERR_LVL + LVL_ALL_W;
  localparam int STIM_BITS = S_ERR_GAIN + GAIN_W;
  localparam int STIM_W = (STIM_BITS + 3) / 4 * 4;

  // Expected fields
  localparam int TAP_ALL_W = 2 * NTAPS;
  localparam int LMS_ALL_W = TAP_ALL_W + 2 + 24;
  localparam int E_MAP = 0;
  localparam int E_DEC = E_MAP + 24;
  localparam int E_MM = E_DEC + 6;
  localparam int E_TAP = E_MM + MM_W;
  localparam int E_LMS_DFE = E_TAP + TAP_ALL_W;
  localparam int E_LVL = E_LMS_DFE + 2;
  localparam int E_CHECK = E_LVL + 24;
  localparam int EXPECT_BITS = E_CHECK + 4;
  localparam int EXPECT_W = (EXPECT_BITS + 3) / 4 * 4;

  // DUT
  logic                  clk;
  logic [WIN_DATA_W-1:0] win_data;
  logic                  win_valid;
  logic                  win_pam8;
  logic                  win_adapt;
  logic [COEF_ALL_W-1:0] cfg_coef;
  logic [DFE_W-1:0]      cfg_dfe;
  logic [THR_ALL_W-1:0]  cfg_thr;
  logic [23:0]           la_map;
  logic [2:0]            la_entry;
  logic [5:0]            dec_code;
  logic [DFE_W-1:0]      cfg_err_dfe;
  logic [LVL_ALL_W-1:0]  cfg_err_lvl;
  logic [GAIN_W-1:0]     cfg_err_gain;
  logic [MM_W-1:0]       mm_sum;
  logic [TAP_ALL_W-1:0]  lms_tap;
  logic [1:0]            lms_dfe;
  logic [23:0]           lms_lvl;
  logic                  scan_en;
  logic                  scan_in;
  logic                  scan_out;

  rxeq_tile dut (
    .clk          (clk),
    .win_data     (win_data),
    .win_valid    (win_valid),
    .win_pam8     (win_pam8),
    .win_adapt    (win_adapt),
    .cfg_coef     (cfg_coef),
    .cfg_dfe      (cfg_dfe),
    .cfg_thr      (cfg_thr),
    .la_map       (la_map),
    .la_entry     (la_entry),
    .dec_code     (dec_code),
    .cfg_err_dfe  (cfg_err_dfe),
    .cfg_err_lvl  (cfg_err_lvl),
    .cfg_err_gain (cfg_err_gain),
    .mm_sum       (mm_sum),
    .lms_tap      (lms_tap),
    .lms_dfe      (lms_dfe),
    .lms_lvl      (lms_lvl),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clock
  initial begin
    clk = 1'b0;
    #(CLK_PERIOD);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_PERIOD - CLK_HIGH);
    end
  end

  task automatic wait_until(longint when);
    if (when > $time)
      #(when - $time);
  endtask

  // $finish still lets the current time step run to its end, so the caller
  // waits here and prints nothing after the verdict.
  task automatic fail_now(string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
    #1;
  endtask

  // Case data and results
  string test_name;
  logic [31:0] meta [0:0];
  logic [STIM_W-1:0] stim [0:MAX_LINES-1];
  logic [EXPECT_W-1:0] expected [0:MAX_LINES-1];
  int lines;
  bit loaded = 1'b0;
  int mismatches;
  int reported;
  int checked [0:3];
  logic [LMS_ALL_W-1:0] lms_held;
  bit lms_started = 1'b0;

  task automatic mismatch(int t, string field, logic signed [31:0] want, logic signed [31:0] got);
    if (reported < REPORT_LIMIT)
      $display("MISMATCH line %0d %0s: expected %0d actual %0d", t, field, want, got);
    reported++;
  endtask

  task automatic check_line(int t);
    logic [EXPECT_W-1:0] want;
    bit bad;
    want = expected[t];
    bad = 1'b0;

    if (want[E_CHECK] === 1'b1) begin
      checked[0]++;
      if (la_map !== want[E_MAP +: 24]) begin
        bad = 1'b1;
        for (int h = 0; h < 8; h++)
          if (la_map[3*h +: 3] !== want[E_MAP + 3*h +: 3])
            mismatch(t, $sformatf("la_map h=%0d", h), {1'b0, want[E_MAP + 3*h +: 3]}, {1'b0, la_map[3*h +: 3]});
      end
    end

    if (want[E_CHECK + 1] === 1'b1) begin
      checked[1]++;
      if (dec_code !== want[E_DEC +: 6]) begin
        bad = 1'b1;
        mismatch(t, "dec_code", {1'b0, want[E_DEC +: 6]}, {1'b0, dec_code});
      end
    end

    if (want[E_CHECK + 2] === 1'b1) begin
      checked[2]++;
      if (mm_sum !== want[E_MM +: MM_W]) begin
        bad = 1'b1;
        mismatch(t, "mm_sum", $signed(want[E_MM +: MM_W]), $signed(mm_sum));
      end
    end

    if (want[E_CHECK + 3] === 1'b1) begin
      checked[3]++;
      for (int i = 0; i < NTAPS; i++)
        if (lms_tap[2*i +: 2] !== want[E_TAP + 2*i +: 2]) begin
          bad = 1'b1;
          mismatch(t, $sformatf("lms_tap[%0d]", i), {1'b0, want[E_TAP + 2*i +: 2]}, {1'b0, lms_tap[2*i +: 2]});
        end
      if (lms_dfe !== want[E_LMS_DFE +: 2]) begin
        bad = 1'b1;
        mismatch(t, "lms_dfe", {1'b0, want[E_LMS_DFE +: 2]}, {1'b0, lms_dfe});
      end
      for (int d = 0; d < 8; d++)
        if (lms_lvl[3*d +: 3] !== want[E_LVL + 3*d +: 3]) begin
          bad = 1'b1;
          mismatch(t, $sformatf("lms_lvl[%0d]", d), $signed(want[E_LVL + 3*d +: 3]), $signed(lms_lvl[3*d +: 3]));
        end
    end

    // The case leaves lms_* unchecked for a word that makes no update. The
    // interface says they hold their last value then, so we check the hold
    // once the first word with an update has come out.
    if (want[E_CHECK + 3] === 1'b1) begin
      lms_held = {lms_lvl, lms_dfe, lms_tap};
      lms_started = 1'b1;
    end else if (lms_started && {lms_lvl, lms_dfe, lms_tap} !== lms_held) begin
      bad = 1'b1;
      if (reported < REPORT_LIMIT)
        $display("MISMATCH line %0d lms_*: not held for a word without update, was %h now %h",
                 t, lms_held, {lms_lvl, lms_dfe, lms_tap});
      reported++;
      lms_held = {lms_lvl, lms_dfe, lms_tap};
    end

    if (bad)
      mismatches++;
  endtask

  task automatic drive_line(int t);
    logic [STIM_W-1:0] line;
    line = stim[t];
    win_data = line[0 +: WIN_DATA_W];
    win_valid = line[S_VALID];
    win_pam8 = line[S_PAM8];
    win_adapt = line[S_ADAPT];
    cfg_coef = line[S_COEF +: COEF_ALL_W];
    cfg_dfe = line[S_DFE +: DFE_W];
    cfg_thr = line[S_THR +: THR_ALL_W];
    la_entry = line[S_ENTRY +: 3];
    cfg_err_dfe = line[S_ERR_DFE +: DFE_W];
    cfg_err_lvl = line[S_ERR_LVL +: LVL_ALL_W];
    cfg_err_gain = line[S_ERR_GAIN +: GAIN_W];
  endtask

  // Main sequence
  initial begin : run
    string dir;
    mismatches = 0;
    reported = 0;
    for (int g = 0; g < 4; g++)
      checked[g] = 0;
    meta[0] = '0;
    win_data = '0;
    win_valid = 1'b0;
    win_pam8 = 1'b0;
    win_adapt = 1'b0;
    cfg_coef = '0;
    cfg_dfe = '0;
    cfg_thr = '0;
    la_entry = '0;
    cfg_err_dfe = '0;
    cfg_err_lvl = '0;
    cfg_err_gain = '0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    test_name = "";

    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME given");
    dir = $sformatf("tests/cases/%0s", test_name);
    $readmemh($sformatf("%0s/meta.hex", dir), meta);
    lines = int'(meta[0]);
    if (lines <= 0 || lines > MAX_LINES)
      fail_now($sformatf("%0s/meta.hex gives %0d lines", dir, lines));
    $readmemh($sformatf("%0s/tile_stim.hex", dir), stim, 0, lines - 1);
    $readmemh($sformatf("%0s/tile_expect.hex", dir), expected, 0, lines - 1);
    $display("case %0s: %0d lines, NTAPS %0d", test_name, lines, NTAPS);
    loaded = 1'b1;

    for (int t = 0; t < lines; t++) begin
      wait_until(CLK_PERIOD * longint'(t + 1) - (CLK_PERIOD - CLK_HIGH));
      check_line(t);
      drive_line(t);
    end

    $display("checked la_map %0d, dec_code %0d, mm_sum %0d, lms %0d lines: %0d lines mismatch",
             checked[0], checked[1], checked[2], checked[3], mismatches);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatching lines", mismatches);
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    wait (loaded);
    wait_until(CLK_PERIOD * longint'(lines + 100));
    fail_now($sformatf("watchdog at %0t", $time));
  end

endmodule
