// Slicer level as the number of thresholds met, with S_5 and S_6 in PAM8 only
module rxeq_threshold_count (
  input  logic [6:0] met,
  input  logic       pam8,
  output logic [2:0] level
);

  logic [6:0] counted;
  logic low_sum;
  logic low_carry;
  logic high_sum;
  logic high_carry;
  logic middle_carry;

  assign counted = {met[6:5] & {2{pam8}}, met[4:0]};

  // two full adders, then the weight-two column
  assign low_sum = counted[0] ^ counted[1] ^ counted[2];
  assign low_carry = (counted[0] & counted[1]) | (counted[0] & counted[2]) | (counted[1] & counted[2]);
  assign high_sum = counted[3] ^ counted[4] ^ counted[5];
  assign high_carry = (counted[3] & counted[4]) | (counted[3] & counted[5]) | (counted[4] & counted[5]);
  assign middle_carry = (low_sum & high_sum) | (low_sum & counted[6]) | (high_sum & counted[6]);
  assign level[0] = low_sum ^ high_sum ^ counted[6];
  assign level[1] = low_carry ^ high_carry ^ middle_carry;
  assign level[2] = (low_carry & high_carry) | (low_carry & middle_carry) | (high_carry & middle_carry);

endmodule
