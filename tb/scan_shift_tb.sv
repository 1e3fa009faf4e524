// Scan shift bench for the routed rxeq_tile (default) or rxeq_top (SCAN_TOP)
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 1;
`endif
  localparam realtime HALF_PERIOD = 5ns;
  localparam realtime DRIVE_DELAY = 2.5ns;
  localparam realtime SCAN_EN_SETTLE = 9.39ns;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  rxeq_top dut (
    .clk(clk), .rst_n(rst_n), .adc_data('0), .adc_valid(1'b0),
    .dec_data(), .dec_valid(), .ted_data(), .ted_valid(),
    .pclk(pclk), .presetn(presetn), .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0),
    .apb_addr('0), .apb_wdata('0), .apb_rdata(), .apb_ready(), .apb_slverr(),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  rxeq_tile dut (
    .clk(clk), .win_data('0), .win_valid(1'b0), .win_pam8(1'b0), .win_adapt(1'b0),
    .cfg_coef('0), .cfg_dfe('0), .cfg_thr('0), .la_map(), .la_entry('0), .dec_code(),
    .cfg_err_dfe('0), .cfg_err_lvl('0), .cfg_err_gain('0), .mm_sum(), .lms_tap(), .lms_dfe(),
    .lms_lvl(), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // Both clocks run at 100 MHz in phase, so that every scan_en change can sit
  // just after a rising edge of each of them.
  initial begin
    #(2 * HALF_PERIOD);
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // scan_en settling
  // The SDC relaxes scan_en (11 core cycles in the tile, 9 ns in the top), which
  // holds only if no scan clock edge comes within 9.39 ns of a change.
  realtime scan_en_changed = -1.0e6;
  int timing_errors = 0;

  always @(posedge scan_en or negedge scan_en) scan_en_changed = $realtime;

  task automatic check_settle(string clock_name);
    realtime since = $realtime - scan_en_changed;
    assert (since >= SCAN_EN_SETTLE)
    else begin
      $error("SCAN_EN TIMING: %s rises %0.3f ns after scan_en changed (at least %0.2f ns)",
             clock_name, since, SCAN_EN_SETTLE);
      timing_errors++;
    end
  endtask

  always @(posedge clk) check_settle("clk");
  always @(posedge pclk) check_settle("pclk");

  // chain table
  int delay [CHAINS];
  int invert [CHAINS];

  task automatic read_chains();
    string path;
    int file, chain, length, polarity;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int c = 0; c < CHAINS; c++) delay[c] = -1;
    while ($fscanf(file, "%d %d %d", chain, length, polarity) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d out of range in %s", chain, path);
      delay[chain] = length;
      invert[chain] = polarity;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++)
      if (delay[c] < 0) $fatal(1, "chain %0d missing from %s", c, path);
  endtask

  // pattern
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  logic [CHAINS-1:0] driven [];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  task automatic compare(int cycle, int capture_edge);
    for (int c = 0; c < CHAINS; c++) begin
      int source;
      logic [CHAINS-1:0] word;
      logic expected;
      source = cycle - delay[c];
      if (delay[c] == 0 || source < 0) continue;
      if (cycle >= capture_edge && source < capture_edge) begin
        // captured data: only its known value is checked
        if ($isunknown(scan_out[c])) begin
          if (unknowns[c] < 3)
            $display("chain %0d: scan_out unknown (%b) in captured data at cycle %0d", c, scan_out[c], cycle);
          unknowns[c]++;
        end
        continue;
      end
      word = driven[source];
      expected = word[c] ^ (invert[c] != 0);
      checked[c]++;
      if ($isunknown(scan_out[c])) begin
        if (unknowns[c] < 3) $display("chain %0d: scan_out unknown (%b) at cycle %0d", c, scan_out[c], cycle);
        unknowns[c]++;
      end else if (scan_out[c] !== expected) begin
        if (mismatches[c] < 3)
          $display("chain %0d: scan_out %b at cycle %0d, expected %b (bit driven at cycle %0d)",
                   c, scan_out[c], cycle, expected, source);
        mismatches[c]++;
      end
    end
  endtask

  initial begin
    int longest;
    int capture_edge, cycles, offset_ps, errors;
    logic [31:0] state [CHAINS];

    read_chains();
    longest = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (delay[c] > longest) longest = delay[c];
      state[c] = 32'h1234_5678 + 32'h9e37_79b9 * c;
      checked[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
    end
    // two flushes before the capture edge, one after it
    capture_edge = 2 * longest + 16;
    cycles = capture_edge + longest + 256;
    driven = new[cycles];
    if (!$value$plusargs("scan_en_offset_ps=%d", offset_ps)) offset_ps = 200;

    // reset, functional mode
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (24) @(posedge clk);

    // Edge 0 starts the shift. Edge capture_edge takes D (scan_en low for one
    // clk pulse), every other edge shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(posedge clk);
      fork
        begin
          #(offset_ps * 1ps);
          scan_en = (cycle + 1 != capture_edge);
        end
        begin
          #(DRIVE_DELAY);
          compare(cycle, capture_edge);
          for (int c = 0; c < CHAINS; c++) begin
            state[c] = xorshift(state[c]);
            scan_in[c] = state[c][31];
          end
          driven[cycle] = scan_in;
        end
      join
    end
    @(posedge clk);
    #(offset_ps * 1ps);
    scan_en = 1'b0;
    repeat (2) @(posedge clk);

    errors = timing_errors;
    for (int c = 0; c < CHAINS; c++) begin
      if (delay[c] == 0) begin
        $display("CHAIN %0d SKIP not traced", c);
        errors++;
      end else if (mismatches[c] == 0 && unknowns[c] == 0 && checked[c] > delay[c]) begin
        $display("CHAIN %0d PASS delay %0d, %0d bits checked", c, delay[c], checked[c]);
      end else begin
        $display("CHAIN %0d FAIL delay %0d, %0d bits checked, %0d mismatches, %0d unknown", c, delay[c],
                 checked[c], mismatches[c], unknowns[c]);
        errors++;
      end
    end
    if (timing_errors != 0) $display("scan_en settling violated %0d times", timing_errors);
    $display("cycles %0d, capture at edge %0d", cycles, capture_edge);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d", errors);
    $finish;
  end

endmodule
