// ============================================================================
// product_multiples.sv : single and triple product from carry-save form
// ============================================================================

module product_multiples (
  input  logic [19:0] sum,
  input  logic [19:0] carry,
  output logic [19:0] single,
  output logic [19:0] triple
);

  // single product
  assign single = sum + carry;

  // triple product, 3 (s + c) = s + c + 2s + 2c
  logic [19:0] first_sum;
  logic [19:0] first_carry;
  logic [19:0] second_sum;
  logic [19:0] second_carry;

  carry_save #(.WIDTH(20)) u_first (
    .first  (sum),
    .second (carry),
    .third  ({sum[18:0], 1'b0}),
    .sum    (first_sum),
    .carry  (first_carry)
  );

  carry_save #(.WIDTH(20)) u_second (
    .first  (first_sum),
    .second (first_carry),
    .third  ({carry[18:0], 1'b0}),
    .sum    (second_sum),
    .carry  (second_carry)
  );

  assign triple = second_sum + second_carry;

endmodule
