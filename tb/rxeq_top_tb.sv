`timescale 1ps/1ps

// Self-checking bench for rxeq_top, run as +test=NAME from the project root
module rxeq_top_tb;

  localparam int MAX_LINES = 1 << 16;
  localparam int MAX_OPS = 1 << 10;
  localparam int STIM_W = 228;
  localparam int EXPECT_W = 112;
  localparam int APB_W = 128;

  localparam longint CLK_PERIOD = 853;
  localparam longint CLK_HIGH = 427;
  localparam longint PCLK_PERIOD = 10000;
  localparam longint PCLK_FIRST = 3100;
  localparam longint PCLK_HALF = 5000;

  localparam int FIRST_WORD_AFTER_RISE = 17;
  localparam int DEC_STAGES = 13;
  localparam int APB_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 10;
  localparam int PAIR_LIMIT = 4;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_CMD = 12'h014;

  // DUT
  logic         clk;
  logic         rst_n;
  logic [223:0] adc_data;
  logic         adc_valid;
  logic [95:0]  dec_data;
  logic         dec_valid;
  logic [9:0]   ted_data;
  logic         ted_valid;
  logic         pclk;
  logic         presetn;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  rxeq_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .dec_data   (dec_data),
    .dec_valid  (dec_valid),
    .ted_data   (ted_data),
    .ted_valid  (ted_valid),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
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

  initial begin
    pclk = 1'b0;
    #(PCLK_FIRST);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_PERIOD - PCLK_HALF);
    end
  end

  function automatic longint clk_edge(int t);
    return CLK_PERIOD * longint'(t + 1);
  endfunction

  function automatic longint pclk_edge(int k);
    return PCLK_PERIOD * longint'(k) + PCLK_FIRST;
  endfunction

  task automatic wait_until(longint when);
    if (when > $time)
      #(when - $time);
  endtask

  // Case data
  string test_name;
  logic [31:0] meta [0:1];
  logic [STIM_W-1:0] stim [0:MAX_LINES-1];
  logic [EXPECT_W-1:0] expected [0:MAX_LINES-1];
  logic [APB_W-1:0] apb_ops [0:MAX_OPS-1];
  int lines;
  int run_lines;
  int op_count;

  // Analysis of the stimulus
  int first_fall;
  int last_fall;
  int last_rise;
  int fall_count;
  int first_taken;
  bit word_pam8 [0:MAX_LINES-1];
  byte mode_event [0:MAX_LINES-1];

  // Run state
  bit loaded = 1'b0;
  bit core_done = 1'b0;
  bit apb_done = 1'b0;
  bit presetn_done = 1'b0;
  bit xcheck;
  int xcheck_line;
  longint xcheck_apb_time;
  int line_mismatches;
  int apb_mismatches;
  int overruns;
  int unknowns;
  int checked_lines;
  int checked_ops;
  bit dec_seen [0:MAX_LINES-1];
  bit ted_seen [0:MAX_LINES-1];

  // $finish still lets the current time step run to its end, so the caller
  // waits here and prints nothing after the verdict.
  task automatic fail_now(string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
    #1;
  endtask

  function automatic logic [3:0] op_kind(int i);
    return apb_ops[i][82:79];
  endfunction

  function automatic int op_start(int i);
    return int'(apb_ops[i][127:96]);
  endfunction

  function automatic bit op_in_run(int i);
    return pclk_edge(op_start(i) - 1) + PCLK_HALF < clk_edge(lines);
  endfunction

  // Mode of every word, used only to split dec_data into pairs in reports.
  // It follows the landing rule for APPLY and the core reset rule.
  task automatic predict_modes();
    bit ctrl_pam8;
    bit pam8;
    int fall;
    ctrl_pam8 = 1'b1;
    for (int t = 0; t < lines; t++)
      mode_event[t] = 0;

    for (int i = 0; i < op_count; i++) begin
      logic [11:0] addr;
      logic [31:0] wdata;
      bit refused;
      addr = apb_ops[i][11:0];
      wdata = apb_ops[i][43:12];
      refused = apb_ops[i][78] && apb_ops[i][76];
      if (op_kind(i) == OP_RESET) begin
        ctrl_pam8 = 1'b1;
      end else if (op_kind(i) == OP_WRITE && addr == ADDR_CTRL) begin
        ctrl_pam8 = wdata[0];
      end else if (op_kind(i) == OP_WRITE && addr == ADDR_CMD && wdata[0] && !refused) begin
        int landing;
        landing = int'(pclk_edge(op_start(i) + 1) / CLK_PERIOD) + 2;
        if (landing < lines)
          mode_event[landing] = ctrl_pam8 ? 3 : 2;
      end
    end

    fall = -1;
    for (int t = 0; t <= lines; t++) begin
      bit level;
      bit previous;
      level = (t == lines) ? 1'b1 : stim[t][225];
      previous = (t == 0) ? 1'b1 : stim[t-1][225];
      if (!level && previous)
        fall = t;
      if (level && !previous && fall >= 0) begin
        for (int n = fall + 1; n < t + FIRST_WORD_AFTER_RISE && n < lines; n++)
          mode_event[n] = 1;
        fall = -1;
      end
    end

    pam8 = 1'b1;
    for (int t = 0; t < lines; t++) begin
      if (mode_event[t] == 1 || mode_event[t] == 3)
        pam8 = 1'b1;
      else if (mode_event[t] == 2)
        pam8 = 1'b0;
      word_pam8[t] = pam8;
    end
  endtask

  // Resets seen in the stimulus
  task automatic find_resets();
    first_fall = -1;
    last_fall = -1;
    last_rise = -1;
    fall_count = 0;
    for (int t = 0; t < lines; t++) begin
      bit level;
      bit previous;
      level = stim[t][225];
      previous = (t == 0) ? 1'b1 : stim[t-1][225];
      if (!level && previous) begin
        fall_count++;
        if (first_fall < 0)
          first_fall = t;
        last_fall = t;
      end
      if (level && !previous)
        last_rise = t;
    end
    first_taken = (last_fall >= 0 && last_rise > last_fall) ? last_rise + FIRST_WORD_AFTER_RISE : -1;
  endtask

  // Load the case
  initial begin : load_case
    string dir;
    line_mismatches = 0;
    apb_mismatches = 0;
    overruns = 0;
    unknowns = 0;
    checked_lines = 0;
    checked_ops = 0;
    meta[0] = '0;
    meta[1] = '0;
    test_name = "";
    run_lines = 0;

    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME given");
    dir = $sformatf("tests/cases/%0s", test_name);
    $readmemh($sformatf("%0s/meta.hex", dir), meta);
    lines = int'(meta[0]);
    op_count = int'(meta[1]);
    if (lines <= 0 || lines > MAX_LINES)
      fail_now($sformatf("%0s/meta.hex gives %0d lines", dir, lines));
    if (op_count < 0 || op_count >= MAX_OPS)
      fail_now($sformatf("%0s/meta.hex gives %0d APB ops", dir, op_count));
    $readmemh($sformatf("%0s/stim.hex", dir), stim, 0, lines - 1);
    $readmemh($sformatf("%0s/expect.hex", dir), expected, 0, lines - 1);
    $readmemh($sformatf("%0s/apb.hex", dir), apb_ops, 0, op_count);
    if (op_kind(op_count) !== OP_END)
      fail_now($sformatf("APB list does not end with kind 0 at line %0d", op_count));

    // A shorter run for slow simulators: APB ops due after the last line
    // driven are left out.
    if ($value$plusargs("lines=%d", run_lines) && run_lines > 0 && run_lines < lines)
      lines = run_lines;

    for (int t = 0; t < lines; t++) begin
      dec_seen[t] = 1'b0;
      ted_seen[t] = 1'b0;
    end
    find_resets();
    predict_modes();

    xcheck = $test$plusargs("xcheck");
    xcheck_line = (first_fall >= 0) ? first_fall + 2 : 0;
    xcheck_apb_time = pclk_edge(1) + PCLK_HALF;
    if ($value$plusargs("xcheck_line=%d", xcheck_line)) begin
      xcheck = 1'b1;
      xcheck_apb_time = clk_edge(xcheck_line) - (CLK_PERIOD - CLK_HIGH);
    end

    $display("case %0s: %0d lines, %0d APB ops", test_name, lines, op_count);
    loaded = 1'b1;
  end

  // Output check
  task automatic report_dec(int t, logic [95:0] actual, logic [95:0] want);
    bit pam8;
    int shown;
    int differing;
    pam8 = (t >= DEC_STAGES) ? word_pam8[t - DEC_STAGES] : 1'b1;
    shown = 0;
    differing = 0;
    for (int k = 0; k < 16; k++) begin
      logic [5:0] got;
      logic [5:0] code;
      if (pam8) begin
        got = actual[6*k +: 6];
        code = want[6*k +: 6];
      end else begin
        got = {1'b0, actual[5*k +: 5]};
        code = {1'b0, want[5*k +: 5]};
      end
      if (got !== code) begin
        differing++;
        if (shown < PAIR_LIMIT) begin
          $display("  line %0d dec_data pair %0d (%0s): expected %0d actual %0d",
                   t, k, pam8 ? "PAM8" : "PAM6", code, got);
          shown++;
        end
      end
    end
    if (!pam8 && actual[95:80] !== want[95:80])
      $display("  line %0d dec_data[95:80] (PAM6): expected %h actual %h", t, want[95:80], actual[95:80]);
    if (differing > shown)
      $display("  line %0d dec_data: %0d more pairs differ", t, differing - shown);
  endtask

  task automatic check_line(int t);
    logic [107:0] actual;
    logic [107:0] want;
    actual = {dec_valid, dec_data, ted_valid, ted_data};
    want = expected[t][107:0];
    dec_seen[t] = (dec_valid === 1'b1);
    ted_seen[t] = (ted_valid === 1'b1);

    if (xcheck && t >= xcheck_line) begin
      if ($isunknown(dec_valid))
        report_unknown("dec_valid", dec_valid, t);
      if ($isunknown(ted_valid))
        report_unknown("ted_valid", ted_valid, t);
    end
    if (xcheck && $time >= xcheck_apb_time) begin
      if ($isunknown(apb_ready))
        report_unknown("apb_ready", apb_ready, t);
      if ($isunknown(apb_slverr))
        report_unknown("apb_slverr", apb_slverr, t);
    end

    if (expected[t][108] !== 1'b1)
      return;
    checked_lines++;
    if (actual === want)
      return;

    line_mismatches++;
    if (line_mismatches > REPORT_LIMIT)
      return;
    $display("MISMATCH at expect line %0d (time %0t)", t, $time);
    if (actual[9:0] !== want[9:0])
      $display("  line %0d ted_data: expected %0d actual %0d", t, $signed(want[9:0]), $signed(actual[9:0]));
    if (actual[10] !== want[10])
      $display("  line %0d ted_valid: expected %b actual %b", t, want[10], actual[10]);
    if (actual[107] !== want[107])
      $display("  line %0d dec_valid: expected %b actual %b", t, want[107], actual[107]);
    if (actual[106:11] !== want[106:11])
      report_dec(t, actual[106:11], want[106:11]);
    if (line_mismatches == REPORT_LIMIT)
      $display("further mismatches are counted only");
  endtask

  task automatic report_unknown(string name, logic value, int t);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("XCHECK line %0d (time %0t): %0s is %b", t, $time, name, value);
  endtask

  task automatic drive_line(int t);
    adc_data = stim[t][223:0];
    adc_valid = stim[t][224];
    rst_n = stim[t][225];
  endtask

  // Core side: compare, then drive, on each clk falling edge
  // rst_n starts high, so a low stim line 0 gives a real falling edge at
  // 427 ps and the reset rule counts from there as it does for later resets.
  initial begin : core_driver
    rst_n = 1'b1;
    adc_valid = 1'b0;
    adc_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    wait (loaded);
    for (int t = 0; t < lines; t++) begin
      wait_until(clk_edge(t) - (CLK_PERIOD - CLK_HIGH));
      check_line(t);
      drive_line(t);
    end
    core_done = 1'b1;
  end

  // APB reset pulses
  initial begin : presetn_driver
    presetn = 1'b0;
    wait (loaded);
    wait_until(pclk_edge(3) + PCLK_HALF);
    presetn = 1'b1;
    for (int i = 0; i < op_count; i++) begin
      if (op_kind(i) == OP_RESET && op_in_run(i)) begin
        int length;
        length = int'(apb_ops[i][43:12]);
        if (length < 1)
          length = 1;
        wait_until(pclk_edge(op_start(i) - 1) + PCLK_HALF);
        presetn = 1'b0;
        wait_until(pclk_edge(op_start(i) - 1 + length) + PCLK_HALF);
        presetn = 1'b1;
      end
    end
    presetn_done = 1'b1;
  end

  // APB accesses
  task automatic apb_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic check_completion(int i, int edge_number);
    bit is_read;
    logic [31:0] want_rdata;
    logic want_slverr;
    is_read = (op_kind(i) == OP_READ);
    want_rdata = apb_ops[i][75:44];
    want_slverr = apb_ops[i][76];
    checked_ops++;
    if (is_read && apb_ops[i][77] && apb_rdata !== want_rdata) begin
      apb_mismatches++;
      if (apb_mismatches <= REPORT_LIMIT)
        $display("MISMATCH APB op %0d (read 0x%03h, done at pclk edge %0d): rdata expected %h actual %h",
                 i, apb_ops[i][11:0], edge_number, want_rdata, apb_rdata);
    end
    if (apb_ops[i][78] && apb_slverr !== want_slverr) begin
      apb_mismatches++;
      if (apb_mismatches <= REPORT_LIMIT)
        $display("MISMATCH APB op %0d (%0s 0x%03h, done at pclk edge %0d): slverr expected %b actual %b",
                 i, is_read ? "read" : "write", apb_ops[i][11:0], edge_number, want_slverr, apb_slverr);
    end
  endtask

  initial begin : apb_driver
    int last_edge;
    apb_idle();
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    wait (loaded);
    last_edge = -1;
    for (int i = 0; i < op_count; i++) begin
      int start;
      int first_access;
      int edge_number;
      if ((op_kind(i) != OP_WRITE && op_kind(i) != OP_READ) || !op_in_run(i))
        continue;
      start = op_start(i);

      // A setup phase due before the previous access ended is an overrun.
      // We start it late so that the rest of the run still gets checked.
      if (last_edge >= 0 && start - 1 < last_edge) begin
        overruns++;
        $display("APB schedule overrun: op %0d starts at pclk edge %0d, op before it ended at edge %0d",
                 i, start, last_edge);
        start = last_edge + 1;
      end
      if (last_edge >= 0 && start - 1 > last_edge) begin
        wait_until(pclk_edge(last_edge) + PCLK_HALF);
        apb_idle();
      end

      // Setup and access phases
      wait_until(pclk_edge(start - 1) + PCLK_HALF);
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = (op_kind(i) == OP_WRITE);
      apb_addr = apb_ops[i][11:0];
      apb_wdata = apb_ops[i][43:12];
      wait_until(pclk_edge(start) + PCLK_HALF);
      apb_enable = 1'b1;

      first_access = start + 1;
      edge_number = first_access;
      forever begin
        @(posedge pclk);
        if (apb_ready === 1'b1)
          break;
        if (edge_number >= first_access + APB_TIMEOUT)
          fail_now($sformatf("APB op %0d (address 0x%03h) not complete %0d pclk cycles after its first access edge %0d",
                             i, apb_ops[i][11:0], APB_TIMEOUT, first_access));
        edge_number++;
      end
      check_completion(i, edge_number);
      last_edge = edge_number;
    end
    if (last_edge >= 0) begin
      wait_until(pclk_edge(last_edge) + PCLK_HALF);
      apb_idle();
    end
    apb_done = 1'b1;
  end

  // Watchdog
  initial begin : watchdog
    longint limit;
    wait (loaded);
    limit = clk_edge(lines);
    for (int i = 0; i < op_count; i++)
      if (pclk_edge(op_start(i) + APB_TIMEOUT + 10) > limit)
        limit = pclk_edge(op_start(i) + APB_TIMEOUT + 10);
    wait_until(limit + 100 * CLK_PERIOD);
    fail_now($sformatf("watchdog at %0t: core %0s, APB %0s", $time,
                       core_done ? "done" : "running", apb_done ? "done" : "running"));
  end

  // Figures and verdict
  task automatic report_figures();
    int first_word;
    bit steady;

    if (first_taken < 0 || first_taken >= lines)
      return;
    first_word = -1;
    steady = (fall_count == 1);
    for (int t = first_taken; t < lines; t++) begin
      if (stim[t][224] === 1'b1) begin
        if (first_word < 0)
          first_word = t;
      end else begin
        steady = 1'b0;
      end
    end
    if (first_word < 0)
      return;

    for (int t = first_word; t < lines; t++)
      if (dec_seen[t]) begin
        $display("FIGURE decision_latency_cycles %0d", t - first_word);
        break;
      end
    for (int t = first_word; t < lines; t++)
      if (ted_seen[t]) begin
        $display("FIGURE ted_latency_cycles %0d", t - first_word);
        break;
      end

    if (steady) begin
      int first_valid;
      int last_valid;
      int valid_count;
      first_valid = -1;
      last_valid = -1;
      valid_count = 0;
      for (int t = first_taken; t < lines; t++)
        if (dec_seen[t]) begin
          if (first_valid < 0)
            first_valid = t;
          last_valid = t;
          valid_count++;
        end
      if (valid_count > 0)
        $display("FIGURE words_per_cycle %.4f", real'(valid_count) / real'(last_valid - first_valid + 1));
    end
  endtask

  initial begin : verdict
    int failures;
    wait (loaded);
    wait (core_done && apb_done && presetn_done);
    report_figures();
    failures = line_mismatches + apb_mismatches + overruns + unknowns;
    $display("checked %0d expect lines and %0d APB completions: %0d line mismatches, %0d APB mismatches, %0d overruns",
             checked_lines, checked_ops, line_mismatches, apb_mismatches, overruns);
    if (xcheck)
      $display("X check from line %0d: %0d unknown control outputs", xcheck_line, unknowns);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", failures);
    $finish;
  end

endmodule
