// ============================================================================
// carry_save_multiplier.sv : signed 8 x 10 product in carry-save form
// ============================================================================

module carry_save_multiplier (
  input  logic [7:0]  multiplier,
  input  logic [9:0]  multiplicand,
  output logic [19:0] sum,
  output logic [19:0] carry
);

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // The rows are sign-extended to 20 bits, so that sum + carry equals the
  // product modulo 2^20 and three times the product can be formed from them.
  // The sign bit of the multiplier has weight -2^7, which enters as the
  // inverted row plus one bit at position 7.
  logic signed [9:0]  multiplicand_value;
  logic        [19:0] extended;
  logic [8:0][19:0]   row;

  assign multiplicand_value = multiplicand;
  assign extended           = 20'(multiplicand_value);

  for (genvar i = 0; i < 7; i++) begin : g_row
    assign row[i] = multiplier[i] ? (extended << i) : '0;
  end

  assign row[7] = multiplier[7] ? (~extended << 7) : '0;
  assign row[8] = {12'd0, multiplier[7], 7'd0};

  // --------------------------------------------------------------------------
  // Reduction tree, nine rows to two
  // --------------------------------------------------------------------------

  logic [5:0][19:0] level_one;
  logic [3:0][19:0] level_two;
  logic [1:0][19:0] level_three;

  for (genvar i = 0; i < 3; i++) begin : g_level_one
    carry_save #(.WIDTH(20)) u_row (
      .first  (row[3 * i]),
      .second (row[3 * i + 1]),
      .third  (row[3 * i + 2]),
      .sum    (level_one[2 * i]),
      .carry  (level_one[2 * i + 1])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_level_two
    carry_save #(.WIDTH(20)) u_row (
      .first  (level_one[3 * i]),
      .second (level_one[3 * i + 1]),
      .third  (level_one[3 * i + 2]),
      .sum    (level_two[2 * i]),
      .carry  (level_two[2 * i + 1])
    );
  end

  carry_save #(.WIDTH(20)) u_level_three (
    .first  (level_two[0]),
    .second (level_two[1]),
    .third  (level_two[2]),
    .sum    (level_three[0]),
    .carry  (level_three[1])
  );

  carry_save #(.WIDTH(20)) u_level_four (
    .first  (level_three[0]),
    .second (level_three[1]),
    .third  (level_two[3]),
    .sum    (sum),
    .carry  (carry)
  );

endmodule
