// Radix-4 Booth digits of the tile's coefficients
module rxeq_booth_recoder
  import rxeq_pkg::*;
(
  input  logic [NTAPS*COEF_W-1:0]        coef,
  output logic [NTAPS-1:0][COEF_W/2-1:0] digit_negative,
  output logic [NTAPS-1:0][COEF_W/2-1:0] digit_one,
  output logic [NTAPS-1:0][COEF_W/2-1:0] digit_two
);

  // Digit m looks at bits 2m+1, 2m and 2m-1, with a zero below bit 0. The
  // all-ones group is zero and is recoded as +0 rather than -0.
  for (genvar tap = 0; tap < NTAPS; tap++) begin : taps
    logic [COEF_W:0] bits;

    assign bits = {coef[tap*COEF_W +: COEF_W], 1'b0};

    for (genvar digit = 0; digit < COEF_W/2; digit++) begin : digits
      logic high;
      logic middle;
      logic low;

      assign high = bits[2*digit+2];
      assign middle = bits[2*digit+1];
      assign low = bits[2*digit];
      assign digit_negative[tap][digit] = high & ~(middle & low);
      assign digit_one[tap][digit] = middle ^ low;
      assign digit_two[tap][digit] = (high & ~middle & ~low) | (~high & middle & low);
    end
  end

endmodule
