// Look-ahead composition and the E recurrence.
// The sixteen pair maps are combined in a Sklansky network over two cycles.
// The first cycle forms the prefixes inside each block of four pairs, and the
// second completes only the block ends P_3, P_7, P_11 and P_15. The E stage
// then takes E <= P_15(E_used) in one select, and each entry in two: the
// in-block prefix applied to the previous block end at E_used. Completing
// every prefix instead would cost twelve more map compositions.
module rxeq_prefix
  import rxeq_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [PAIRS-1:0][23:0] la_map,
  input  logic word_pam8,

  output logic [PAIRS-1:0][2:0] la_entry
);

  localparam int LEVELS = 4;
  localparam int BLOCK = 4;
  localparam int BLOCKS = PAIRS / BLOCK;

  logic [LEVELS:0][PAIRS-1:0][23:0] level;
  logic [PAIRS-1:0][23:0] block_q;
  logic [PAIRS-1:0][23:0] prefix_q;
  logic [2:0] last_level;
  logic [2:0] last_used;
  logic [BLOCKS-1:0][2:0] block_entry;

  // g o f: entry h of the result is entry f(h) of g
  function automatic logic [23:0] compose(input logic [23:0] outer, input logic [23:0] inner);
    logic [23:0] result;
    for (int h = 0; h < 8; h++) begin
      result[3*h +: 3] = outer[3*inner[3*h +: 3] +: 3];
    end
    return result;
  endfunction

  function automatic logic [2:0] apply(input logic [23:0] map, input logic [2:0] value);
    return map[3*value +: 3];
  endfunction

  // Sklansky network, levels 3 and 4 only for the block ends
  assign level[0] = la_map;

  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    localparam int SPAN = 1 << (l - 1);
    logic [PAIRS-1:0][23:0] source;

    if (l == 3) begin : g_reg
      assign source = block_q;
    end else begin : g_wire
      assign source = level[l-1];
    end

    for (genvar k = 0; k < PAIRS; k++) begin : g_node
      if ((k / SPAN) % 2 == 1 && (l <= 2 || k % BLOCK == BLOCK - 1)) begin : g_compose
        localparam int LOWER = (k / SPAN) * SPAN - 1;
        assign level[l][k] = compose(source[k], source[LOWER]);
      end else begin : g_pass
        assign level[l][k] = source[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    block_q <= level[2];
    prefix_q <= level[LEVELS];
  end

  // E stage
  assign last_used = (!word_pam8 && last_level > 3'd5) ? 3'd5 : last_level;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_level <= 3'd0;
    end else begin
      last_level <= apply(prefix_q[PAIRS-1], last_used);
    end
  end

  always_comb begin
    block_entry[0] = last_used;
    for (int b = 1; b < BLOCKS; b++) begin
      block_entry[b] = apply(prefix_q[b*BLOCK-1], last_used);
    end
  end

  always_ff @(posedge clk) begin
    la_entry[0] <= last_used;
    for (int k = 1; k < PAIRS; k++) begin
      if (k % BLOCK == 0) begin
        la_entry[k] <= block_entry[k/BLOCK];
      end else begin
        la_entry[k] <= apply(prefix_q[k-1], block_entry[(k-1)/BLOCK]);
      end
    end
  end

endmodule
