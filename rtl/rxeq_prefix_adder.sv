// Kogge-Stone adder with carry in, sum modulo 2^WIDTH
module rxeq_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // The top bit needs no carry out, so the prefix tree covers the rest.
  localparam int PREFIX_W = WIDTH - 1;
  localparam int LEVELS = $clog2(PREFIX_W);

  logic [WIDTH-1:0] propagate;

  assign propagate = a ^ b;

  for (genvar level = 0; level <= LEVELS; level++) begin : prefix
    logic [PREFIX_W-1:0] group_generate;

    if (level == 0) begin : bits
      assign group_generate = {a[PREFIX_W-1:1] & b[PREFIX_W-1:1], (a[0] & b[0]) | (propagate[0] & carry_in)};
    end else begin : merge
      localparam int SPAN = 1 << (level - 1);
      assign group_generate = prefix[level-1].group_generate
          | (prefix[level-1].span.group_propagate & (prefix[level-1].group_generate << SPAN));
    end

    // Low bits shift in zero. Their groups already reach bit 0, so their
    // group propagate is never read again.
    if (level < LEVELS) begin : span
      logic [PREFIX_W-1:0] group_propagate;
      if (level == 0) begin : bits
        assign group_propagate = propagate[PREFIX_W-1:0];
      end else begin : merge
        localparam int SPAN = 1 << (level - 1);
        assign group_propagate = prefix[level-1].span.group_propagate
            & (prefix[level-1].span.group_propagate << SPAN);
      end
    end
  end

  assign sum = propagate ^ {prefix[LEVELS].group_generate, carry_in};

endmodule
