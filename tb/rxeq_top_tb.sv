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

  // pclk stops low at the end of a cycle while pclk_run is 0, and its next
  // rising edge comes at the time pclk_run rises. Every rising edge is logged
  // before pclk rises, so a process woken by it finds its own index.
  bit pclk_run = 1'b1;
  bit pclk_parked = 1'b0;
  longint pclk_rise [$];

  initial begin
    pclk = 1'b0;
    #(PCLK_FIRST);
    forever begin
      if (!pclk_run) begin
        pclk_parked = 1'b1;
        wait (pclk_run);
        pclk_parked = 1'b0;
      end
      pclk_rise.push_back($time);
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
  bit directed = 1'b0;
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

  // Directed tests need no case folder
  function automatic bit is_directed(string name);
    return name == "reset_directed" || name == "reset_twice" || name == "pclk_rest" || name == "pclk_late" ||
           name == "reset_cmd_edges";
  endfunction

  // Test selection
  initial begin : select_test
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
    if (is_directed(test_name))
      directed = 1'b1;
    else
      load_case();
  end

  // Load the case
  task automatic load_case();
    string dir;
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
  endtask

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
    wait (loaded);
    rst_n = 1'b1;
    adc_valid = 1'b0;
    adc_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int t = 0; t < lines; t++) begin
      wait_until(clk_edge(t) - (CLK_PERIOD - CLK_HIGH));
      check_line(t);
      drive_line(t);
    end
    core_done = 1'b1;
  end

  // APB reset pulses
  initial begin : presetn_driver
    wait (loaded);
    presetn = 1'b0;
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
    wait (loaded);
    apb_idle();
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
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

  // Directed tests
  localparam int CMD_WAIT = 30;
  localparam int READY_POLLS = 20;
  localparam int READY_EDGES = 17;
  localparam longint NEAR = 100;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int NO_EDGE = 32'h3fff_ffff;
  localparam longint DIRECTED_LIMIT = 400_000_000;
  localparam int SNAP_WORDS_MAX = 64;

  localparam logic [11:0] ADDR_PARAM = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_COEF = 12'h040;
  localparam logic [11:0] ADDR_DFE = 12'h080;
  localparam logic [11:0] ADDR_LEVEL = 12'h0A0;
  localparam logic [11:0] ADDR_SCTRL = 12'h100;
  localparam logic [11:0] ADDR_SCOEF = 12'h140;
  localparam logic [11:0] ADDR_SDFE = 12'h180;
  localparam logic [11:0] ADDR_SLEVEL = 12'h1A0;
  localparam logic [31:0] CMD_APPLY = 32'd1;
  localparam logic [31:0] CMD_APPLY_LOAD = 32'd3;
  localparam logic [31:0] CMD_SNAPSHOT = 32'd4;

  string trial_name = "";
  bit exact_edges = 1'b1;
  longint bus_free_at = -1;
  int last_command_first = -100;
  logic last_ready;
  int directed_errors = 0;
  int status_reads = 0;
  int commands = 0;
  int command_errors = 0;
  int trials = 0;

  // Core resets driven so far. The bank starts in a random state, so a
  // power-up reset only bounds the edge after which core_down must be gone.
  longint reset_fall [$];
  longint reset_rise [$];
  bit reset_power [$];

  task automatic directed_error(string text);
    directed_errors++;
    if (directed_errors <= 2 * REPORT_LIMIT)
      $display("ERROR %0s: %0s", trial_name, text);
    if (directed_errors == 2 * REPORT_LIMIT)
      $display("further errors are counted only");
  endtask

  function automatic string ns(longint when);
    return $sformatf("%.3f ns", real'(when) / 1000.0);
  endfunction

  // Clock arithmetic
  function automatic longint clk_rise_after(longint when);
    if (when < 0)
      return CLK_PERIOD;
    return (when / CLK_PERIOD + 1) * CLK_PERIOD;
  endfunction

  // Mid-low of clk, far from any rising edge
  function automatic longint clk_low_after(longint when);
    if (when < CLK_HIGH)
      return CLK_HIGH;
    return ((when - CLK_HIGH) / CLK_PERIOD + 1) * CLK_PERIOD + CLK_HIGH;
  endfunction

  function automatic int edge_after(longint when);
    int low;
    int high;
    low = 0;
    high = pclk_rise.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (pclk_rise[middle] > when)
        high = middle;
      else
        low = middle + 1;
    end
    return low;
  endfunction

  // The same, extended past the log for a pclk that keeps running
  function automatic int edge_after_running(longint when);
    int last;
    last = pclk_rise.size() - 1;
    if (last < 0 || pclk_rise[last] > when)
      return edge_after(when);
    return last + int'((when - pclk_rise[last]) / PCLK_PERIOD) + 1;
  endfunction

  function automatic longint edge_time(int index);
    int last;
    last = pclk_rise.size() - 1;
    if (index <= last)
      return pclk_rise[index];
    return pclk_rise[last] + PCLK_PERIOD * longint'(index - last);
  endfunction

  // core_down edges of one reset. An access sees it from the third pclk edge
  // after the fall up to the third edge after e1+17. Each bound is taken with
  // the event moved by NEAR either way, so an event within NEAR of a sampling
  // edge gives a range of one edge.
  function automatic int first_seen(int i, longint shift);
    if (reset_power[i])
      return shift < 0 ? 0 : NO_EDGE;
    return edge_after(reset_fall[i] + shift) + 2;
  endfunction

  function automatic int last_seen(int i, longint shift);
    if (reset_rise[i] == NEVER)
      return NO_EDGE;
    return edge_after(clk_rise_after(reset_rise[i] + shift) + READY_EDGES * CLK_PERIOD + shift) + 2;
  endfunction

  // Seen at an access edge: 1 yes, 0 no, 2 either
  function automatic int seen_at(int index);
    int verdict;
    verdict = 0;
    for (int i = reset_fall.size() - 1; i >= 0; i--) begin
      if (index >= first_seen(i, NEAR) && index <= last_seen(i, -NEAR))
        return 1;
      if (index >= first_seen(i, -NEAR) && index <= last_seen(i, NEAR))
        verdict = 2;
      if (last_seen(i, NEAR) < index)
        break;
    end
    return verdict;
  endfunction

  function automatic string latest_window();
    int last;
    string rise;
    string from;
    string to;
    last = reset_fall.size() - 1;
    if (last < 0)
      return "no reset driven";
    rise = "-";
    if (reset_rise[last] != NEVER)
      rise = ns(reset_rise[last]);
    if (reset_power[last])
      from = "may be seen from power-up";
    else if (first_seen(last, -NEAR) == first_seen(last, NEAR))
      from = $sformatf("seen from edge %0d", first_seen(last, NEAR));
    else
      from = $sformatf("seen from edge %0d (or %0d)", first_seen(last, NEAR), first_seen(last, -NEAR));
    if (last_seen(last, -NEAR) == last_seen(last, NEAR))
      to = $sformatf("%0d", last_seen(last, NEAR));
    else
      to = $sformatf("%0d (or %0d)", last_seen(last, -NEAR), last_seen(last, NEAR));
    return $sformatf("last rst_n fall at %0s, rise at %0s; core_down %0s to edge %0s",
                     ns(reset_fall[last]), rise, from, to);
  endfunction

  // Reset pulses
  task automatic reset_pulse(longint fall, longint rise);
    reset_fall.push_back(fall);
    reset_rise.push_back(rise);
    reset_power.push_back(1'b0);
    wait_until(fall);
    rst_n = 1'b0;
    wait_until(rise);
    rst_n = 1'b1;
  endtask

  // Logged at once, driven later by a process of its own
  task automatic reset_pulse_later(longint fall, longint rise);
    reset_fall.push_back(fall);
    reset_rise.push_back(rise);
    reset_power.push_back(1'b0);
    fork
      begin
        automatic longint at_fall = fall;
        automatic longint at_rise = rise;
        wait_until(at_fall);
        rst_n = 1'b0;
        wait_until(at_rise);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // pclk at rest
  task automatic pclk_stop();
    @(negedge pclk);
    #(1000);
    pclk_run = 1'b0;
    wait (pclk_parked);
  endtask

  task automatic pclk_start(longint when);
    wait_until(when);
    pclk_run = 1'b1;
    @(posedge pclk);
  endtask

  // APB master, one access per two edges when back to back
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data,
                            output logic [31:0] rdata, output logic slverr,
                            output int first, output int done);
    if ($time != bus_free_at)
      @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    first = pclk_rise.size();
    forever begin
      @(posedge pclk);
      done = pclk_rise.size() - 1;
      if (apb_ready === 1'b1)
        break;
      if (done - first >= CMD_WAIT) begin
        directed_errors++;
        $display("ERROR %0s: APB %0s 0x%03h (data %h) not complete %0d pclk cycles after its first access edge %0d at %0s; %0s",
                 trial_name, write ? "write" : "read", address, data, CMD_WAIT, first, ns(edge_time(first)),
                 latest_window());
        fail_now($sformatf("%0s hangs (%0d errors)", trial_name, directed_errors));
      end
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(negedge pclk);
    apb_idle();
    bus_free_at = $time;
  endtask

  // Checks against the core_down edges
  task automatic check_status(int done, logic [31:0] rdata, logic slverr);
    int seen;
    bit wrong;
    string want;
    string error_bit;
    status_reads++;
    seen = seen_at(done);
    if (!exact_edges && reset_fall.size() > 0)
      if (seen != 0 || done <= last_seen(reset_fall.size() - 1, NEAR))
        seen = 2;
    want = "0 or 1";
    if (seen != 2)
      want = seen == 1 ? "0" : "1";
    error_bit = "";
    if (slverr !== 1'b0)
      error_bit = " with apb_slverr";
    wrong = slverr !== 1'b0 || rdata[31:1] !== '0 || $isunknown(rdata[0]);
    wrong |= (seen == 1 && rdata[0] !== 1'b0) || (seen == 0 && rdata[0] !== 1'b1);
    if (wrong)
      directed_error($sformatf("STATUS read done at pclk edge %0d (%0s) gave %h%0s, CORE_READY should be %0s; %0s",
                               done, ns(edge_time(done)), rdata, error_bit, want, latest_window()));
  endtask

  // A CMD ends with apb_slverr at the first edge from its first access edge
  // on that sees core_down, or completes before it.
  task automatic check_command(int first, int done, logic slverr);
    commands++;
    if (slverr === 1'b1)
      command_errors++;
    if (!exact_edges)
      return;
    for (int e = first; e < done; e++)
      if (seen_at(e) == 1) begin
        directed_error($sformatf("CMD with first access edge %0d still waited at edge %0d (%0s), which sees core_down; it ended at edge %0d with apb_slverr %b; %0s",
                                 first, e, ns(edge_time(e)), done, slverr, latest_window()));
        return;
      end
    if ($isunknown(slverr) || (slverr && seen_at(done) == 0) || (!slverr && seen_at(done) == 1))
      directed_error($sformatf("CMD with first access edge %0d ended at edge %0d (%0s) with apb_slverr %b, but core_down is %0s there; %0s",
                               first, done, ns(edge_time(done)), slverr, seen_at(done) == 1 ? "seen" : "not seen",
                               latest_window()));
  endtask

  // Accesses
  task automatic read_status(output int done);
    logic [31:0] rdata;
    logic slverr;
    int first;
    apb_access(1'b0, ADDR_STATUS, '0, rdata, slverr, first, done);
    check_status(done, rdata, slverr);
    last_ready = rdata[0];
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic slverr;
    int first;
    int done;
    apb_access(1'b1, address, data, rdata, slverr, first, done);
    if (slverr !== 1'b0)
      directed_error($sformatf("write of %h to 0x%03h ended with apb_slverr %b", data, address, slverr));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    int first;
    int done;
    apb_access(1'b0, address, '0, rdata, slverr, first, done);
    if (slverr !== 1'b0)
      directed_error($sformatf("read of 0x%03h ended with apb_slverr %b", address, slverr));
  endtask

  task automatic command(logic [31:0] bits, output logic slverr, output int first, output int done);
    logic [31:0] rdata;
    apb_access(1'b1, ADDR_CMD, bits, rdata, slverr, first, done);
    last_command_first = first;
    check_command(first, done, slverr);
  endtask

  // A CMD less than eight cycles after the previous one may wait for the
  // handshake to finish, so timed commands keep nine.
  task automatic space_command();
    while (pclk_rise.size() < last_command_first + 8)
      @(posedge pclk);
  endtask

  // A command that must complete without error
  task automatic command_ok(logic [31:0] bits, string when);
    logic slverr;
    int first;
    int done;
    command(bits, slverr, first, done);
    if (slverr !== 1'b0)
      directed_error($sformatf("CMD %0d %0s ended with apb_slverr %b at edge %0d (%0s)",
                               bits, when, slverr, done, ns(edge_time(done))));
  endtask

  task automatic wait_ready();
    int done;
    for (int poll = 0; poll < READY_POLLS; poll++) begin
      read_status(done);
      if (last_ready === 1'b1)
        return;
    end
    directed_error($sformatf("CORE_READY still reads 0 after %0d reads, the last at edge %0d; %0s",
                             READY_POLLS, done, latest_window()));
    fail_now($sformatf("%0s: core_down never clears (%0d errors)", trial_name, directed_errors));
  endtask

  // Start as the cases do: rst_n falls at 427 ps, presetn is released before
  // pclk edge 4, and the bank's reset state is random until then.
  task automatic power_up();
    rst_n = 1'b1;
    presetn = 1'b0;
    reset_fall.push_back(CLK_HIGH);
    reset_rise.push_back(5 * CLK_PERIOD + CLK_HIGH);
    reset_power.push_back(1'b1);
    wait_until(CLK_HIGH);
    rst_n = 1'b0;
    wait_until(5 * CLK_PERIOD + CLK_HIGH);
    rst_n = 1'b1;
    wait_until(pclk_edge(3) + PCLK_HALF);
    presetn = 1'b1;
    trial_name = "power-up";
    wait_ready();
  endtask

  // Presets and snapshot reads
  int ntaps;
  int pre_taps;
  int snap_words;
  logic [31:0] preset_set [SNAP_WORDS_MAX];
  logic [31:0] reset_set [SNAP_WORDS_MAX];
  logic [31:0] snap_before [SNAP_WORDS_MAX];
  logic [31:0] snap_read [SNAP_WORDS_MAX];

  function automatic logic [11:0] snap_address(int k);
    if (k == 0)
      return ADDR_SCTRL;
    if (k <= ntaps)
      return ADDR_SCOEF + 12'(4 * (k - 1));
    if (k == ntaps + 1)
      return ADDR_SDFE;
    return ADDR_SLEVEL + 12'(4 * (k - ntaps - 2));
  endfunction

  task automatic read_snapshot();
    for (int k = 0; k < snap_words; k++)
      read_register(snap_address(k), snap_read[k]);
  endtask

  // Against the presets (0), the reset values (1) or the registers before
  // the command (2)
  task automatic check_snapshot(int which, string what);
    int wrong;
    logic [31:0] want;
    wrong = 0;
    for (int k = 0; k < snap_words; k++) begin
      want = which == 0 ? preset_set[k] : which == 1 ? reset_set[k] : snap_before[k];
      if (snap_read[k] !== want) begin
        wrong++;
        if (wrong <= 3)
          directed_error($sformatf("snapshot register 0x%03h reads %h, expected %h (%0s)",
                                   snap_address(k), snap_read[k], want, what));
      end
    end
    if (wrong > 3)
      directed_error($sformatf("%0d snapshot registers differ from %0s", wrong, what));
  endtask

  // PAM6 presets with adaptation off, none at its reset value
  task automatic make_sets();
    int post;
    post = ntaps - 1 - pre_taps;
    snap_words = ntaps + 10;
    preset_set[0] = 32'd0;
    reset_set[0] = 32'd1;
    for (int i = 0; i < ntaps; i++) begin
      preset_set[1 + i] = {24'd0, 8'(7 * i - 53)};
      reset_set[1 + i] = i == post ? 32'd64 : 32'd0;
    end
    preset_set[ntaps + 1] = {24'd0, 8'(-13)};
    reset_set[ntaps + 1] = 32'd0;
    for (int d = 0; d < 8; d++) begin
      preset_set[ntaps + 2 + d] = {23'd0, 9'(20 * (2 * d - 5) + 3)};
      reset_set[ntaps + 2 + d] = {23'd0, 9'(16 * (2 * d - 7))};
    end
  endtask

  task automatic write_presets();
    write_register(ADDR_CTRL, preset_set[0]);
    for (int i = 0; i < ntaps; i++)
      write_register(ADDR_COEF + 12'(4 * i), preset_set[1 + i]);
    write_register(ADDR_DFE, preset_set[ntaps + 1]);
    for (int d = 0; d < 8; d++)
      write_register(ADDR_LEVEL + 12'(4 * d), preset_set[ntaps + 2 + d]);
  endtask

  task automatic read_params();
    logic [31:0] word;
    read_register(ADDR_PARAM, word);
    ntaps = int'(word[7:0]);
    pre_taps = int'(word[15:8]);
    if (ntaps < 1 || ntaps > SNAP_WORDS_MAX - 10)
      fail_now($sformatf("PARAM reads %h", word));
    make_sets();
  endtask

  // Reset values checked on a few registers after recovery
  task automatic check_reset_state(string outcome);
    logic [31:0] word;
    int picks [6];
    int wrong;
    int applied;
    string found;
    picks[0] = 0;
    picks[1] = 1;
    picks[2] = ntaps - pre_taps;
    picks[3] = ntaps + 1;
    picks[4] = ntaps + 2;
    picks[5] = ntaps + 9;
    wrong = 0;
    applied = 0;
    found = "";
    foreach (picks[p]) begin
      read_register(snap_address(picks[p]), word);
      found = {found, $sformatf(" %h", word)};
      if (word !== reset_set[picks[p]])
        wrong++;
      if (word === preset_set[picks[p]])
        applied++;
    end
    if (wrong > 0)
      directed_error($sformatf("after recovery the core is not in its reset state: SNAPSHOT of SCTRL, SCOEF 0, SCOEF %0d, SDFE, SLEVEL 0 and 7 reads%0s, %0d of them the presets applied by the CMD, which %0s",
                               ntaps - 1 - pre_taps, found, applied, outcome));
  endtask

  // reset_twice
  int twice_read_on [4];

  task automatic reset_twice_trial(longint width, longint offset, bit command_first, logic [31:0] bits);
    longint fall;
    longint rise;
    longint second_fall;
    int clear;
    int done;
    int first;
    int reads [$];
    int latest;
    logic slverr;
    string outcome;

    trial_name = $sformatf("reset_twice width %0d ps offset %0d ps %0s", width, offset,
                           command_first ? "CMD first" : "STATUS first");
    trials++;

    // First reset
    fall = clk_low_after($time + CLK_PERIOD);
    rise = fall + 4 * CLK_PERIOD;
    reset_pulse(fall, rise);
    clear = edge_after_running(clk_rise_after(rise) + READY_EDGES * CLK_PERIOD) + 2;

    // Second pulse, then at once a CMD and a STATUS read
    second_fall = edge_time(clear) + offset;
    reset_pulse_later(second_fall, second_fall + width);
    wait_until(second_fall);
    if (command_first) begin
      command(bits, slverr, first, done);
      outcome = $sformatf("ended at edge A+%0d %0s", done - first, slverr === 1'b1 ? "with apb_slverr" : "without error");
      read_status(done);
      reads.push_back(done);
    end else begin
      read_status(done);
      reads.push_back(done);
      command(bits, slverr, first, done);
      outcome = $sformatf("ended at edge A+%0d %0s", done - first, slverr === 1'b1 ? "with apb_slverr" : "without error");
    end

    // Poll past the second clear
    latest = reset_fall.size() - 1;
    for (int poll = 0; poll < READY_POLLS && (done <= last_seen(latest, NEAR) || last_ready !== 1'b1); poll++) begin
      read_status(done);
      reads.push_back(done);
    end
    if (last_ready !== 1'b1)
      directed_error($sformatf("CORE_READY still 0 at edge %0d; %0s", done, latest_window()));

    // The CMD came after the second fall, so whatever its outcome, no trace
    // of it may outlast that reset.
    command_ok(CMD_SNAPSHOT, "after the clear");
    check_reset_state(outcome);
    command_ok(CMD_APPLY_LOAD, "after the clear");
    read_status(done);

    // Edges that the reads hit, for the coverage note
    if (first_seen(latest, -NEAR) == first_seen(latest, NEAR) && last_seen(latest, -NEAR) == last_seen(latest, NEAR))
      foreach (reads[i]) begin
        if (reads[i] == first_seen(latest, NEAR) - 1)
          twice_read_on[0]++;
        if (reads[i] == first_seen(latest, NEAR))
          twice_read_on[1]++;
        if (reads[i] == last_seen(latest, NEAR))
          twice_read_on[2]++;
        if (reads[i] == last_seen(latest, NEAR) + 1)
          twice_read_on[3]++;
      end
  endtask

  task automatic run_reset_twice();
    longint widths [2];
    int count;
    widths[0] = 350;
    widths[1] = 3 * CLK_PERIOD;
    count = trials;
    foreach (twice_read_on[i])
      twice_read_on[i] = 0;

    // Presets in the bank, so that a CMD the core kept would show
    trial_name = "reset_twice setup";
    read_params();
    write_presets();

    for (int w = 0; w < 2; w++)
      for (int step = 0; step < 80; step++)
        reset_twice_trial(widths[w], -19750 + 500 * longint'(step), step % 2 == 1,
                          step % 4 < 2 ? CMD_APPLY : CMD_APPLY_LOAD);
    $display("reset_twice: %0d trials; reads on the edge before the second reset is seen %0d, on the first edge that sees it %0d, on its clear edge %0d, on the edge after it %0d",
             trials - count, twice_read_on[0], twice_read_on[1], twice_read_on[2], twice_read_on[3]);
  endtask

  // pclk_rest. After the restart the edges count from P1, so core_down is
  // seen at P3 alone.
  task automatic pclk_rest_trial(int variant, longint phase);
    longint fall;
    longint rise;
    int restart;
    int done;
    int first;
    logic slverr;

    trial_name = $sformatf("pclk_rest variant %0d phase %0d ps", variant, phase);
    trials++;
    pclk_stop();
    fall = clk_low_after($time + 3 * CLK_PERIOD);
    rise = fall + 10 * CLK_PERIOD;
    reset_pulse(fall, rise);
    pclk_start(rise + 100 * CLK_PERIOD + phase);
    restart = pclk_rise.size() - 1;
    if (pclk_rise[restart] != $time)
      directed_error($sformatf("pclk did not restart at %0s", ns($time)));

    case (variant)
      // Reads done at P3, P5 and P7
      0: begin
        for (int k = 0; k < 3; k++) begin
          read_status(done);
          if (done != restart + 2 + 2 * k)
            directed_error($sformatf("STATUS read %0d done at P%0d, planned at P%0d", k, done - restart + 1, 3 + 2 * k));
        end
      end
      // Reads done at P4 and P6
      1: begin
        @(posedge pclk);
        for (int k = 0; k < 2; k++)
          read_status(done);
      end
      // CMD with its first access edge at P3
      2: begin
        command(CMD_APPLY_LOAD, slverr, first, done);
        if (first != restart + 2)
          directed_error($sformatf("CMD first access edge at P%0d, planned at P3", first - restart + 1));
      end
      // CMD with its first access edge at P4
      default: begin
        @(posedge pclk);
        command(CMD_APPLY_LOAD, slverr, first, done);
      end
    endcase

    wait_ready();
    command_ok(CMD_APPLY_LOAD, "after the clear");
    read_status(done);
  endtask

  task automatic run_pclk_rest();
    longint phases [3];
    phases[0] = 130;
    phases[1] = 390;
    phases[2] = 650;
    for (int variant = 0; variant < 4; variant++)
      for (int p = 0; p < 3; p++)
        pclk_rest_trial(variant, phases[p]);
  endtask

  // pclk_late. The bank takes no access for two edges after presetn rises,
  // so the first read is done at P4, the edge after the clear.
  task automatic pclk_late_round(int round, longint restart_after_ready, bit presetn_at_rest);
    longint rise;
    longint ready;
    int restart;
    int done;

    trial_name = $sformatf("pclk_late round %0d", round);
    trials++;
    if (round > 0) begin
      pclk_stop();
      reset_fall.push_back($time + CLK_PERIOD);
      reset_rise.push_back(NEVER);
      reset_power.push_back(1'b0);
      wait_until($time + CLK_PERIOD);
      rst_n = 1'b0;
      presetn = 1'b0;
      rise = clk_low_after($time + 12 * CLK_PERIOD);
    end else begin
      rise = clk_low_after(20 * CLK_PERIOD);
    end
    reset_rise[reset_rise.size() - 1] = rise;
    wait_until(rise);
    rst_n = 1'b1;
    ready = clk_rise_after(rise) + READY_EDGES * CLK_PERIOD;
    if (presetn_at_rest) begin
      wait_until(rise + 2 * CLK_PERIOD);
      presetn = 1'b1;
    end

    pclk_start(ready + restart_after_ready);
    restart = pclk_rise.size() - 1;
    if (!presetn_at_rest) begin
      @(negedge pclk);
      presetn = 1'b1;
    end
    while (pclk_rise.size() - 1 < restart + (presetn_at_rest ? 0 : 1))
      @(posedge pclk);

    for (int k = 0; k < 3; k++) begin
      read_status(done);
      if (k == 0) begin
        $display("%0s: first STATUS read done at P%0d, CORE_READY %b", trial_name, done - restart + 1, last_ready);
        if (done != restart + (presetn_at_rest ? 2 : 3))
          directed_error($sformatf("first STATUS read done at P%0d, planned at P%0d, the third edge after presetn rises",
                                   done - restart + 1, presetn_at_rest ? 3 : 4));
      end
    end
    if (last_ready !== 1'b1)
      wait_ready();
    command_ok(CMD_APPLY_LOAD, "after power-up");
    read_status(done);
  endtask

  task automatic run_pclk_late();
    pclk_run = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_fall.push_back(0);
    reset_rise.push_back(NEVER);
    reset_power.push_back(1'b1);
    pclk_late_round(0, 20_300, 1'b0);
    pclk_late_round(1, -12_800, 1'b0);
    pclk_late_round(2, 30_450, 1'b1);
  endtask

  // reset_cmd_edges, with A the first access edge and D the completing one
  int done_after [2];
  int edge_outcomes [2][2];

  // Only the bounds that a synchronizer of any depth up to the specified one
  // keeps, so a bank that sees core_down sooner also passes.
  task automatic check_edge_outcome(longint fall, int first, int done, logic slverr);
    int seen_early;
    int seen_late;
    seen_early = edge_after(fall - NEAR) + 2;
    seen_late = edge_after(fall + NEAR) + 2;
    commands++;
    if (slverr === 1'b1)
      command_errors++;
    if ($isunknown(slverr))
      directed_error($sformatf("CMD ended with apb_slverr %b", slverr));
    else if (edge_time(done) < fall - NEAR && slverr)
      directed_error($sformatf("CMD ended with apb_slverr at edge %0d (%0s), before rst_n fell", done, ns(edge_time(done))));
    else if (seen_late <= first && (done != first || !slverr))
      directed_error($sformatf("core_down is seen at the first access edge %0d, but the CMD ended at edge %0d with apb_slverr %b",
                               first, done, slverr));
    else if (slverr && done > seen_late)
      directed_error($sformatf("CMD ended with apb_slverr at edge %0d, after edge %0d, which sees core_down", done, seen_late));
    else if (!slverr && edge_time(done) > fall + NEAR && done >= seen_late)
      directed_error($sformatf("CMD completed at edge %0d, but core_down is seen from edge %0d", done, seen_late));
  endtask

  task automatic edge_trial(bit snapshot, bit from_done, longint offset);
    logic [31:0] bits;
    logic [31:0] rdata;
    logic slverr;
    longint fall;
    longint rise;
    string outcome;
    int planned;
    int first;
    int done;

    bits = snapshot ? CMD_SNAPSHOT : CMD_APPLY_LOAD;
    trial_name = $sformatf("reset_cmd_edges %0s, rst_n falls %0d ps from %0s", snapshot ? "SNAPSHOT" : "APPLY|LOAD",
                           offset, from_done ? "D" : "A");
    trials++;
    if (snapshot)
      command_ok(CMD_APPLY_LOAD, "that loads the presets");

    planned = pclk_rise.size() + 4;
    if (planned < last_command_first + 9)
      planned = last_command_first + 9;
    fall = edge_time(planned) + offset + (from_done ? PCLK_PERIOD * longint'(done_after[snapshot]) : 0);
    rise = clk_low_after(fall + 2 * CLK_PERIOD);
    reset_pulse_later(fall, rise);
    wait_until(edge_time(planned) - PCLK_PERIOD - PCLK_HALF - 1000);
    apb_access(1'b1, ADDR_CMD, bits, rdata, slverr, first, done);
    last_command_first = first;
    if (first != planned)
      directed_error($sformatf("CMD first access edge %0d, planned at %0d", first, planned));
    check_edge_outcome(fall, first, done, slverr);
    edge_outcomes[snapshot][slverr === 1'b1]++;
    outcome = $sformatf("ended at edge A+%0d %0s", done - first, slverr === 1'b1 ? "with apb_slverr" : "without error");
    wait_until(rise + 1);

    if (snapshot) begin
      read_snapshot();
      if (slverr === 1'b1)
        check_snapshot(2, "an erroneous SNAPSHOT leaves them unchanged");
      else
        check_snapshot(0, "the presets in use before the landing");
    end

    // A read before the third edge after the fall may still show the core
    // ready, so polling starts there.
    while (pclk_rise.size() <= edge_after(fall + NEAR) + 2)
      @(posedge pclk);
    wait_ready();
    command_ok(CMD_SNAPSHOT, "after the core left reset");
    check_reset_state(outcome);
    for (int k = 0; k < snap_words; k++)
      snap_before[k] = reset_set[k];
  endtask

  task automatic run_reset_cmd_edges();
    logic slverr;
    int first;
    int done;
    longint around_a [$];
    longint around_d [$];
    int count;

    foreach (edge_outcomes[i, j])
      edge_outcomes[i][j] = 0;
    exact_edges = 1'b0;
    count = trials;
    trial_name = "reset_cmd_edges setup";
    read_params();

    // Presets in use and in the snapshot, then the reset values
    write_presets();
    command_ok(CMD_APPLY_LOAD, "that loads the presets");
    command_ok(CMD_SNAPSHOT, "of the presets");
    read_snapshot();
    check_snapshot(0, "the presets");
    reset_pulse(clk_low_after($time), clk_low_after($time + 3 * CLK_PERIOD));
    wait_ready();
    command_ok(CMD_SNAPSHOT, "of the reset state");
    read_snapshot();
    check_snapshot(1, "the reset values");
    for (int k = 0; k < snap_words; k++)
      snap_before[k] = reset_set[k];

    // Cycles from A to D without a reset
    space_command();
    command(CMD_SNAPSHOT, slverr, first, done);
    done_after[1] = done - first;
    space_command();
    command(CMD_APPLY_LOAD, slverr, first, done);
    done_after[0] = done - first;
    $display("reset_cmd_edges: SNAPSHOT completes %0d and APPLY|LOAD %0d pclk edges after its first access edge",
             done_after[1], done_after[0]);

    for (longint step = -2500; step <= 2500; step += 500)
      if (step != 0) begin
        around_a.push_back(step);
        around_d.push_back(step);
      end
    around_a.push_back(-200);
    around_a.push_back(-100);
    around_a.push_back(100);
    around_a.push_back(200);
    around_d.push_back(-200);
    around_d.push_back(-100);
    around_d.push_back(100);
    around_d.push_back(200);
    for (longint step = -19000; step <= -11000; step += 2000)
      around_a.push_back(step);
    around_a.push_back(-20200);
    around_a.push_back(-19800);
    around_a.push_back(-10200);
    around_a.push_back(-9800);
    around_d.push_back(-20200);
    around_d.push_back(-19800);
    around_d.push_back(-10200);
    around_d.push_back(-9800);

    for (int snapshot = 1; snapshot >= 0; snapshot--) begin
      foreach (around_a[i])
        edge_trial(snapshot[0], 1'b0, around_a[i]);
      foreach (around_d[i])
        edge_trial(snapshot[0], 1'b1, around_d[i]);
    end
    $display("reset_cmd_edges: %0d trials; SNAPSHOT %0d completed and %0d with apb_slverr, APPLY|LOAD %0d completed and %0d with apb_slverr",
             trials - count, edge_outcomes[1][0], edge_outcomes[1][1], edge_outcomes[0][0], edge_outcomes[0][1]);
  endtask

  task automatic run_part(string name);
    int errors_at_start;
    errors_at_start = directed_errors;
    if (name == "pclk_late")
      run_pclk_late();
    else if (name == "pclk_rest")
      run_pclk_rest();
    else if (name == "reset_twice")
      run_reset_twice();
    else
      run_reset_cmd_edges();
    $display("%0s: %0d errors", name, directed_errors - errors_at_start);
  endtask

  // Directed run
  initial begin : directed_run
    wait (directed);
    adc_valid = 1'b0;
    adc_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_idle();
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    fork
      begin
        #(DIRECTED_LIMIT);
        fail_now($sformatf("watchdog at %0s in %0s", ns($time), trial_name));
      end
    join_none

    // pclk_late needs the power-up at time 0, so it comes first in
    // reset_directed, and the parts after it start from the core it leaves
    // running.
    $display("directed test %0s", test_name);
    if (test_name == "reset_directed") begin
      run_part("pclk_late");
      run_part("pclk_rest");
      run_part("reset_twice");
      run_part("reset_cmd_edges");
    end else begin
      if (test_name != "pclk_late")
        power_up();
      run_part(test_name);
    end

    $display("checked %0d trials, %0d STATUS reads and %0d commands (%0d with apb_slverr): %0d errors",
             trials, status_reads, commands, command_errors, directed_errors);
    if (directed_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", directed_errors);
    $finish;
  end

endmodule
