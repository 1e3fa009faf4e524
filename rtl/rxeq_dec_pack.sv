// Decision output register: 6-bit PAM8 or 5-bit PAM6 codes packed by pair
module rxeq_dec_pack
  import rxeq_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [PAIRS-1:0][5:0] dec_code,
  input  logic word_valid,
  input  logic word_pam8,

  output logic [6*PAIRS-1:0] dec_data,
  output logic dec_valid
);

  logic [6*PAIRS-1:0] pam8_code;
  logic [5*PAIRS-1:0] pam6_code;
  logic [6*PAIRS-1:0] packed_code;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    assign pam8_code[6*k +: 6] = dec_code[k];
    assign pam6_code[5*k +: 5] = dec_code[k][4:0];
  end

  assign packed_code = word_pam8 ? pam8_code : {{PAIRS{1'b0}}, pam6_code};

  always_ff @(posedge clk) begin
    if (reset || !word_valid) begin
      dec_data <= '0;
    end else begin
      dec_data <= packed_code;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= word_valid;
    end
  end

endmodule
