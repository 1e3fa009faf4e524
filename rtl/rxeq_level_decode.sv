// Sign and magnitude of the nominal level a[d] = 2d - (M-1)
module rxeq_level_decode (
  input  logic [2:0] level,
  input  logic       pam8,
  output logic       positive,
  output logic [1:0] magnitude
);

  // magnitude is (|a| - 1) / 2, the index into the odd multiples
  assign positive = pam8 ? level[2] : (level >= 3'd3);
  assign magnitude = pam8 ? (level[2] ? level[1:0] : ~level[1:0])
      : (positive ? 2'(level - 3'd3) : 2'(3'd2 - level));

endmodule
