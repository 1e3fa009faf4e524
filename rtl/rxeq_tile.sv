// One equalizer tile for pair k. It forms the pair's two FFE outputs,
// slices them under every hypothesis of the symbol before the pair, resolves
// PAM6 corners and hands the top its look-ahead map. When the top returns
// entry_k it codes the decision and forms the errors, the Mueller-Muller
// terms and the LMS counts. There is no reset and no state across words.
module rxeq_tile
  import rxeq_pkg::*;
(
  input  logic                       clk,
  input  logic [SAMPLE_W*WIN-1:0]    win_data,
  input  logic                       win_valid,
  input  logic                       win_pam8,
  input  logic                       win_adapt,
  input  logic [COEF_W*NTAPS-1:0]    cfg_coef,
  input  logic [DFE_W-1:0]           cfg_dfe,
  input  logic [7*THR_W-1:0]         cfg_thr,
  output logic [23:0]                la_map,
  input  logic [2:0]                 la_entry,
  output logic [5:0]                 dec_code,
  input  logic [DFE_W-1:0]           cfg_err_dfe,
  input  logic [8*LEVEL_W-1:0]       cfg_err_lvl,
  input  logic [GAIN_W-1:0]          cfg_err_gain,
  output logic [MM_W-1:0]            mm_sum,
  output logic [2*NTAPS-1:0]         lms_tap,
  output logic [1:0]                 lms_dfe,
  output logic [23:0]                lms_lvl,
  input  logic                       scan_en,
  input  logic                       scan_in,
  output logic                       scan_out
);

  localparam int DIGITS = COEF_W / 2;
  localparam int MULT_W = DFE_W + 3;
  localparam int SAMPLE_MULT_W = SAMPLE_W + 3;
  localparam int DIST_W = DFE_W + 5;
  localparam int TERM_W = MM_W - 1;

  // Scan is stitched in the netlist.
  logic unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 1'b0;

  // word tags by edge
  logic [10:2] pam8_at;
  logic [12:2] learn_at;

  always_ff @(posedge clk) begin
    pam8_at[2] <= win_pam8;
    learn_at[2] <= win_valid & win_adapt;
    pam8_at[10:3] <= pam8_at[9:2];
    learn_at[12:3] <= learn_at[11:2];
  end

  // clock gates
  logic lane_clock;
  logic error_input_clock;
  logic error_clock;
  logic count_clock;

  rxeq_clock_gate upper_lanes_gate (
    .clock       (clk),
    .enable      (pam8_at[5]),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  rxeq_clock_gate error_input_gate (
    .clock       (clk),
    .enable      (learn_at[10]),
    .test_enable (scan_en),
    .gated_clock (error_input_clock)
  );

  rxeq_clock_gate error_gate (
    .clock       (clk),
    .enable      (learn_at[11]),
    .test_enable (scan_en),
    .gated_clock (error_clock)
  );

  rxeq_clock_gate count_gate (
    .clock       (clk),
    .enable      (learn_at[12]),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  // edge 2: window and Booth digits
  logic [WIN-1:0][SAMPLE_W-1:0] window;
  logic [NTAPS-1:0][DIGITS-1:0] digit_negative;
  logic [NTAPS-1:0][DIGITS-1:0] digit_one;
  logic [NTAPS-1:0][DIGITS-1:0] digit_two;
  logic [NTAPS-1:0][DIGITS-1:0] digit_negative_next;
  logic [NTAPS-1:0][DIGITS-1:0] digit_one_next;
  logic [NTAPS-1:0][DIGITS-1:0] digit_two_next;

  rxeq_booth_recoder recoder (
    .coef           (cfg_coef),
    .digit_negative (digit_negative_next),
    .digit_one      (digit_one_next),
    .digit_two      (digit_two_next)
  );

  always_ff @(posedge clk) begin
    window <= win_data;
    digit_negative <= digit_negative_next;
    digit_one <= digit_one_next;
    digit_two <= digit_two_next;
  end

  // edges 3 to 5: FFE outputs 2k and 2k+1
  logic [1:0][Y_W-1:0] y;

  for (genvar output_index = 0; output_index < 2; output_index++) begin : ffe
    rxeq_ffe_output sum (
      .clk            (clk),
      .samples        (window[NTAPS-1+output_index:output_index]),
      .digit_negative (digit_negative),
      .digit_one      (digit_one),
      .digit_two      (digit_two),
      .y              (y[output_index])
    );
  end

  // window samples for the Mueller-Muller terms and the tap signs
  logic [10:3][2:0][SAMPLE_W-1:0] mm_samples_at;
  logic [11:3][WIN-1:0] signs_at;
  logic [WIN-1:0] window_signs;

  for (genvar index = 0; index < WIN; index++) begin : signs
    assign window_signs[index] = window[index][SAMPLE_W-1];
  end

  always_ff @(posedge clk) begin
    mm_samples_at[3] <= window[POST+1:POST-1];
    mm_samples_at[10:4] <= mm_samples_at[9:3];
    signs_at[3] <= window_signs;
    signs_at[11:4] <= signs_at[10:3];
  end

  // edge 4: b for slicing
  logic [DFE_W-1:0] slicer_dfe;

  always_ff @(posedge clk) begin
    slicer_dfe <= cfg_dfe;
  end

  // edge 5: lane terms q = -b*a[h] and thresholds
  // Lane h uses a = 2h - 7 in PAM8 and 2h - 5 in PAM6. A lane with a > 0
  // keeps the one's complement of b*|a| and a negated flag, and the slicer
  // adds the missing ones.
  logic [3:0][MULT_W-1:0] dfe_multiple;
  logic [7:0][MULT_W-1:0] lane_term_next;
  logic [7:0] lane_negated_next;
  logic [7:0][MULT_W-1:0] lane_term;
  logic [7:0] lane_negated;
  logic [6:0][THR_W-1:0] thresholds;

  rxeq_odd_multiples #(.WIDTH(DFE_W)) slicer_multiples (
    .value    (slicer_dfe),
    .multiple (dfe_multiple)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : lane_terms
    localparam int INDEX_PAM8 = (lane >= 4) ? lane - 4 : 3 - lane;
    localparam int INDEX_PAM6 = (lane >= 3) ? lane - 3 : 2 - lane;

    logic [MULT_W-1:0] multiple;

    if (lane < 6) begin : both_modes
      assign multiple = pam8_at[4] ? dfe_multiple[INDEX_PAM8] : dfe_multiple[INDEX_PAM6];
    end else begin : pam8_only
      assign multiple = dfe_multiple[INDEX_PAM8];
    end
    assign lane_negated_next[lane] = pam8_at[4] ? (lane >= 4) : (lane >= 3);
    assign lane_term_next[lane] = multiple ^ {MULT_W{lane_negated_next[lane]}};
  end

  always_ff @(posedge clk) begin
    lane_term <= lane_term_next;
    lane_negated <= lane_negated_next;
    thresholds <= cfg_thr;
  end

  // y for the error stage
  logic [10:6][1:0][Y_W-1:0] y_at;
  logic [1:0][Y_W-1:0] error_y;

  always_ff @(posedge clk) begin
    y_at[6] <= y;
    y_at[10:7] <= y_at[9:6];
  end

  always_ff @(posedge error_input_clock) begin
    error_y <= y_at[10];
  end

  // edge 6: threshold tests under every hypothesis
  // Corner distances are kept for the first symbol's lanes 0 to 5 and the
  // second symbol's lanes 0 and 5, since the resolver acts in PAM6 alone.
  logic [7:0][6:0] first_met_next;
  logic [7:0][6:0] second_met_next;
  logic [5:0][1:0][DIST_W-1:0] first_distance_next;
  logic [1:0][1:0][DIST_W-1:0] second_distance_next;

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    logic [1:0][DIST_W-1:0] first_distance;
    logic [1:0][DIST_W-1:0] second_distance;

    rxeq_slicer_lane first (
      .y             (y[0]),
      .term          (lane_term[lane]),
      .negated       (lane_negated[lane]),
      .thresholds    (thresholds),
      .met           (first_met_next[lane]),
      .low_distance  (first_distance[0]),
      .high_distance (first_distance[1])
    );

    rxeq_slicer_lane second (
      .y             (y[1]),
      .term          (lane_term[lane]),
      .negated       (lane_negated[lane]),
      .thresholds    (thresholds),
      .met           (second_met_next[lane]),
      .low_distance  (second_distance[0]),
      .high_distance (second_distance[1])
    );

    if (lane < 6) begin : first_corner
      assign first_distance_next[lane] = first_distance;
    end else begin : first_open
      logic [2*DIST_W-1:0] unused_distance;
      assign unused_distance = first_distance;
    end

    if (lane == 0 || lane == 5) begin : second_corner
      assign second_distance_next[lane/5] = second_distance;
    end else begin : second_open
      logic [2*DIST_W-1:0] unused_distance;
      assign unused_distance = second_distance;
    end
  end

  logic [5:0][6:0] lower_first_met;
  logic [5:0][6:0] lower_second_met;
  logic [7:6][6:0] upper_first_met;
  logic [7:6][6:0] upper_second_met;
  logic [7:0][6:0] first_met;
  logic [7:0][6:0] second_met;
  logic [5:0][1:0][DIST_W-1:0] first_distance;
  logic [1:0][1:0][DIST_W-1:0] second_distance;

  always_ff @(posedge clk) begin
    lower_first_met <= first_met_next[5:0];
    lower_second_met <= second_met_next[5:0];
    first_distance <= first_distance_next;
    second_distance <= second_distance_next;
  end

  always_ff @(posedge lane_clock) begin
    upper_first_met <= first_met_next[7:6];
    upper_second_met <= second_met_next[7:6];
  end

  assign first_met = {upper_first_met, lower_first_met};
  assign second_met = {upper_second_met, lower_second_met};

  // edge 7: levels, resolved pairs, hypothesis table and look-ahead map
  logic [7:0][2:0] first_level;
  logic [7:0][2:0] second_level;
  logic [7:0][5:0] table_next;
  logic [10:7][7:0][5:0] table_at;

  for (genvar lane = 0; lane < 8; lane++) begin : counts
    rxeq_threshold_count first (
      .met   (first_met[lane]),
      .pam8  (pam8_at[6]),
      .level (first_level[lane])
    );

    rxeq_threshold_count second (
      .met   (second_met[lane]),
      .pam8  (pam8_at[6]),
      .level (second_level[lane])
    );
  end

  for (genvar hypothesis = 0; hypothesis < 6; hypothesis++) begin : resolved
    logic [2:0] first;
    logic [2:0] second;

    rxeq_resolver resolver (
      .first_level          (first_level[hypothesis]),
      .second_levels        (second_level),
      .pam8                 (pam8_at[6]),
      .first_met            (first_met[hypothesis][4:0]),
      .first_low_distance   (first_distance[hypothesis][0]),
      .first_high_distance  (first_distance[hypothesis][1]),
      .second_met           ({second_met[5][4:0], second_met[0][4:0]}),
      .second_low_distance  ({second_distance[1][0], second_distance[0][0]}),
      .second_high_distance ({second_distance[1][1], second_distance[0][1]}),
      .first                (first),
      .second               (second)
    );

    assign table_next[hypothesis] = {first, second};
  end

  // Entries 6 and 7 come from the gated lanes, which hold stale values in
  // PAM6, so they are forced to zero after the lane registers.
  for (genvar hypothesis = 6; hypothesis < 8; hypothesis++) begin : pam8_only
    assign table_next[hypothesis] = pam8_at[6]
        ? {first_level[hypothesis], second_level[first_level[hypothesis]]}
        : 6'd0;
  end

  always_ff @(posedge clk) begin
    table_at[7] <= table_next;
    table_at[10:8] <= table_at[9:7];
  end

  for (genvar hypothesis = 0; hypothesis < 8; hypothesis++) begin : map
    assign la_map[3*hypothesis +: 3] = table_at[7][hypothesis][2:0];
  end

  // edge 11: decision selected by entry_k, coded and decoded to levels
  logic [5:0] selected;
  logic [5:0] code_next;
  logic [2:0][2:0] symbol_level_next;
  logic [2:0] symbol_positive_next;
  logic [2:0][1:0] symbol_magnitude_next;
  logic [2:1][2:0] symbol_level;
  logic [2:0] symbol_positive;
  logic [2:0][1:0] symbol_magnitude;

  assign selected = table_at[10][la_entry];

  rxeq_pair_coder coder (
    .first  (selected[5:3]),
    .second (selected[2:0]),
    .pam8   (pam8_at[10]),
    .code   (code_next)
  );

  // symbols 2k-1, 2k and 2k+1
  assign symbol_level_next = {selected[2:0], selected[5:3], la_entry};

  for (genvar symbol = 0; symbol < 3; symbol++) begin : symbols
    rxeq_level_decode decode (
      .level     (symbol_level_next[symbol]),
      .pam8      (pam8_at[10]),
      .positive  (symbol_positive_next[symbol]),
      .magnitude (symbol_magnitude_next[symbol])
    );
  end

  always_ff @(posedge clk) begin
    dec_code <= code_next;
    symbol_level <= symbol_level_next[2:1];
    symbol_positive <= symbol_positive_next;
    symbol_magnitude <= symbol_magnitude_next;
  end

  // edge 10: b and G for the error stage
  logic [DFE_W-1:0] error_dfe;
  logic [GAIN_W-1:0] error_gain;

  always_ff @(posedge clk) begin
    error_dfe <= cfg_err_dfe;
    error_gain <= cfg_err_gain;
  end

  // edge 11: multiples for the error stage and the Mueller-Muller terms
  logic [3:0][MULT_W-1:0] error_dfe_multiple_next;
  logic [3:0][MULT_W-1:0] gain_multiple_next;
  logic [2:0][3:0][SAMPLE_MULT_W-1:0] sample_multiple_next;
  logic [3:0][MULT_W-1:0] error_dfe_multiple;
  logic [3:0][MULT_W-1:0] gain_multiple;
  logic [7:0][LEVEL_W-1:0] error_levels;
  logic [2:0][3:0][SAMPLE_MULT_W-1:0] sample_multiple;

  rxeq_odd_multiples #(.WIDTH(DFE_W)) error_dfe_multiples (
    .value    (error_dfe),
    .multiple (error_dfe_multiple_next)
  );

  rxeq_odd_multiples #(.WIDTH(GAIN_W+1)) gain_multiples (
    .value    ({1'b0, error_gain}),
    .multiple (gain_multiple_next)
  );

  for (genvar sample = 0; sample < 3; sample++) begin : samples
    rxeq_odd_multiples #(.WIDTH(SAMPLE_W)) multiples (
      .value    (mm_samples_at[10][sample]),
      .multiple (sample_multiple_next[sample])
    );
  end

  always_ff @(posedge error_input_clock) begin
    error_dfe_multiple <= error_dfe_multiple_next;
    gain_multiple <= gain_multiple_next;
    error_levels <= cfg_err_lvl;
  end

  always_ff @(posedge clk) begin
    sample_multiple <= sample_multiple_next;
  end

  // edge 12: errors and Mueller-Muller terms
  logic [1:0] tap_negative_next;
  logic [1:0] level_negative_next;
  logic [1:0][TERM_W-1:0] mm_term_next;

  for (genvar symbol = 0; symbol < 2; symbol++) begin : errors
    rxeq_symbol_error check (
      .y                  (error_y[symbol]),
      .dfe_multiple       (error_dfe_multiple),
      .gain_multiple      (gain_multiple),
      .levels             (error_levels),
      .previous_positive  (symbol_positive[symbol]),
      .previous_magnitude (symbol_magnitude[symbol]),
      .decision           (symbol_level[symbol+1]),
      .decision_positive  (symbol_positive[symbol+1]),
      .decision_magnitude (symbol_magnitude[symbol+1]),
      .tap_negative       (tap_negative_next[symbol]),
      .level_negative     (level_negative_next[symbol])
    );
  end

  for (genvar symbol = 0; symbol < 2; symbol++) begin : timing_error
    rxeq_mm_term mm (
      .current_multiple            (sample_multiple[symbol+1]),
      .previous_multiple           (sample_multiple[symbol]),
      .previous_decision_positive  (symbol_positive[symbol]),
      .previous_decision_magnitude (symbol_magnitude[symbol]),
      .current_decision_positive   (symbol_positive[symbol+1]),
      .current_decision_magnitude  (symbol_magnitude[symbol+1]),
      .term                        (mm_term_next[symbol])
    );
  end

  logic [1:0][TERM_W-1:0] mm_term;
  logic [1:0] tap_negative;
  logic [1:0] level_negative;
  logic [1:0] previous_positive;
  logic [1:0][2:0] decision;
  logic [WIN-1:0] sample_negative;

  always_ff @(posedge clk) begin
    mm_term <= mm_term_next;
  end

  always_ff @(posedge error_clock) begin
    tap_negative <= tap_negative_next;
    level_negative <= level_negative_next;
    previous_positive <= symbol_positive[1:0];
    decision <= symbol_level[2:1];
    sample_negative <= signs_at[11];
  end

  // edge 13: term sum and LMS counts
  function automatic logic [2:0] level_vote(logic hit, logic negative);
    return {{2{hit & negative}}, hit};
  endfunction

  logic [MM_W-1:0] mm_sum_next;
  logic [2*NTAPS-1:0] lms_tap_next;
  logic [1:0] lms_dfe_next;
  logic [23:0] lms_lvl_next;

  rxeq_prefix_adder #(.WIDTH(MM_W)) mm_add (
    .a        ({mm_term[0][TERM_W-1], mm_term[0]}),
    .b        ({mm_term[1][TERM_W-1], mm_term[1]}),
    .carry_in (1'b0),
    .sum      (mm_sum_next)
  );

  // Output 2k uses window sample i for tap i and output 2k+1 sample i+1.
  for (genvar tap = 0; tap < NTAPS; tap++) begin : tap_counts
    assign lms_tap_next[2*tap +: 2] = {1'b0, tap_negative[0] ~^ sample_negative[tap]}
        + {1'b0, tap_negative[1] ~^ sample_negative[tap+1]};
  end

  assign lms_dfe_next = {1'b0, tap_negative[0] ^ previous_positive[0]} + {1'b0, tap_negative[1] ^ previous_positive[1]};

  for (genvar level = 0; level < 8; level++) begin : level_counts
    assign lms_lvl_next[3*level +: 3] = level_vote(decision[0] == 3'(level), level_negative[0])
        + level_vote(decision[1] == 3'(level), level_negative[1]);
  end

  always_ff @(posedge clk) begin
    mm_sum <= mm_sum_next;
  end

  always_ff @(posedge count_clock) begin
    lms_tap <= lms_tap_next;
    lms_dfe <= lms_dfe_next;
    lms_lvl <= lms_lvl_next;
  end

endmodule
