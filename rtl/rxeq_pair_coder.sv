// Set-partitioned code of a pair decision, 6 bits in PAM8 and 5 in PAM6
module rxeq_pair_coder (
  input  logic [2:0] first,
  input  logic [2:0] second,
  input  logic       pam8,
  output logic [5:0] code
);

  logic [2:0] parity;
  logic [1:0] first_coset;
  logic [1:0] second_coset;
  logic first_odd;
  logic second_odd;
  logic coset_odd;
  logic [1:0] upper;
  logic [5:0] code_pam8;
  logic [5:0] code_pam6;

  // PAM8
  assign parity = first ^ second;
  assign code_pam8 = {first[2], parity[2], first[1], parity[1], first[0], parity[0]};

  // PAM6 position (i, j) in the 3 x 3 grid of the point's 2Z^2 coset
  assign first_coset = first[2:1];
  assign second_coset = second[2:1];
  assign first_odd = first[0];
  assign second_odd = second[0];
  assign coset_odd = first_coset[0] ^ second_coset[0];

  // The centre (1, 1) takes the code of the coset's dropped corner.
  assign upper = coset_odd ? {first_coset[0] ? second_coset[1] : first_coset[1], first_coset[0]}
      : (first_coset == 2'd1) ? {second_odd, first_odd}
      : {second_coset[1], first_coset[1]};

  assign code_pam6 = {1'b0, upper, coset_odd, first_odd, first_odd ^ second_odd};
  assign code = pam8 ? code_pam8 : code_pam6;

endmodule
