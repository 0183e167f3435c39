// ============================================================================
// bmu.sv : sixteen branch penalties of one sample, six stages
// ============================================================================

module bmu (
  input  logic              clk,
  input  logic              run_enable,
  input  logic              scan_enable,
  input  logic [7:0]        sample,
  input  logic [19:0]       taps,
  input  logic [7:0][10:0]  negated_constants,
  output logic [15:0][6:0]  penalty
);

  localparam logic [6:0] PENALTY_LIMIT = 7'd123;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: products in carry-save form
  // --------------------------------------------------------------------------

  logic [19:0] zero_sum;
  logic [19:0] zero_carry;
  logic [19:0] one_sum;
  logic [19:0] one_carry;

  carry_save_multiplier u_product_zero (
    .multiplier   (sample),
    .multiplicand (taps[9:0]),
    .sum          (zero_sum),
    .carry        (zero_carry)
  );

  carry_save_multiplier u_product_one (
    .multiplier   (sample),
    .multiplicand (taps[19:10]),
    .sum          (one_sum),
    .carry        (one_carry)
  );

  logic [19:0] zero_sum_q;
  logic [19:0] zero_carry_q;
  logic [19:0] one_sum_q;
  logic [19:0] one_carry_q;

  always_ff @(posedge gated_clk) begin
    zero_sum_q   <= zero_sum;
    zero_carry_q <= zero_carry;
    one_sum_q    <= one_sum;
    one_carry_q  <= one_carry;
  end

  // --------------------------------------------------------------------------
  // Stage 2: single and triple products
  // --------------------------------------------------------------------------

  // Single products fit in 18 bits, so only those are registered.
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] single_zero;
  logic [19:0] single_one;
  // verilator lint_on UNUSEDSIGNAL
  logic [19:0] triple_zero;
  logic [19:0] triple_one;

  product_multiples u_multiples_zero (
    .sum    (zero_sum_q),
    .carry  (zero_carry_q),
    .single (single_zero),
    .triple (triple_zero)
  );

  product_multiples u_multiples_one (
    .sum    (one_sum_q),
    .carry  (one_carry_q),
    .single (single_one),
    .triple (triple_one)
  );

  logic signed [17:0] single_zero_q;
  logic signed [17:0] single_one_q;
  logic        [19:0] triple_zero_q;
  logic        [19:0] triple_one_q;

  always_ff @(posedge gated_clk) begin
    single_zero_q <= single_zero[17:0];
    single_one_q  <= single_one[17:0];
    triple_zero_q <= triple_zero;
    triple_one_q  <= triple_one;
  end

  // --------------------------------------------------------------------------
  // Stage 3: branch values
  // --------------------------------------------------------------------------

  // Each constant serves the branch (u, v) with v > 0 and its mirror (-u, -v).
  // A branch value is floor(s / 64) - k with s = +-(v*A + u*B). The negated
  // constant enters above the six fraction bits, and every negated term
  // enters inverted with its +1 placed in those free fraction bits, so one
  // carry-save row and one adder give the value.
  logic [19:0] single_zero_wide;
  logic [19:0] single_one_wide;

  assign single_zero_wide = 20'(single_zero_q);
  assign single_one_wide  = 20'(single_one_q);

  logic [13:0] value [16];

  for (genvar iu = 0; iu < 4; iu++) begin : g_previous
    for (genvar iv = 0; iv < 2; iv++) begin : g_current
      localparam int INDEX  = 2 * iu + iv;
      localparam int DIRECT = 4 * iu + 2 + iv;
      localparam int MIRROR = 4 * (3 - iu) + 1 - iv;
      localparam bit U_UP   = (iu >= 2);

      logic [19:0] term_zero;
      logic [19:0] term_one;
      logic [13:0] constant_high;
      logic [19:0] direct_first;
      logic [19:0] direct_second;
      logic [19:0] direct_third;
      logic [19:0] mirror_first;
      logic [19:0] mirror_second;
      logic [19:0] mirror_third;
      logic [19:0] direct_sum;
      logic [19:0] direct_carry;
      logic [19:0] mirror_sum;
      logic [19:0] mirror_carry;
      // The six fraction bits only carry into the kept bits.
      // verilator lint_off UNUSEDSIGNAL
      logic [19:0] direct_total;
      logic [19:0] mirror_total;
      // verilator lint_on UNUSEDSIGNAL

      assign term_zero     = (iv == 1) ? triple_zero_q : single_zero_wide;
      assign term_one      = (iu == 0 || iu == 3) ? triple_one_q : single_one_wide;
      assign constant_high = 14'(signed'(negated_constants[INDEX]));

      if (U_UP) begin : g_up
        assign direct_first  = term_zero;
        assign direct_second = term_one;
        assign direct_third  = {constant_high, 6'd0};
        assign mirror_first  = ~term_zero;
        assign mirror_second = ~term_one;
        assign mirror_third  = {constant_high, 6'd2};
      end else begin : g_down
        assign direct_first  = term_zero;
        assign direct_second = ~term_one;
        assign direct_third  = {constant_high, 6'd1};
        assign mirror_first  = ~term_zero;
        assign mirror_second = term_one;
        assign mirror_third  = {constant_high, 6'd1};
      end

      carry_save #(.WIDTH(20)) u_direct (
        .first  (direct_first),
        .second (direct_second),
        .third  (direct_third),
        .sum    (direct_sum),
        .carry  (direct_carry)
      );

      carry_save #(.WIDTH(20)) u_mirror (
        .first  (mirror_first),
        .second (mirror_second),
        .third  (mirror_third),
        .sum    (mirror_sum),
        .carry  (mirror_carry)
      );

      assign direct_total  = direct_sum + direct_carry;
      assign mirror_total  = mirror_sum + mirror_carry;
      assign value[DIRECT] = direct_total[19:6];
      assign value[MIRROR] = mirror_total[19:6];
    end
  end

  logic signed [13:0] value_q [16];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 16; i++) begin
      value_q[i] <= value[i];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: maxima of each quarter
  // --------------------------------------------------------------------------

  function automatic logic signed [13:0] larger_of(
    input logic signed [13:0] first,
    input logic signed [13:0] second
  );
    return (first > second) ? first : second;
  endfunction

  logic signed [13:0] pair_maximum    [8];
  logic signed [13:0] quarter_maximum [4];

  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign pair_maximum[i] = larger_of(value_q[2 * i], value_q[2 * i + 1]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_quarter
    assign quarter_maximum[i] = larger_of(pair_maximum[2 * i], pair_maximum[2 * i + 1]);
  end

  logic signed [13:0] held_value_q      [16];
  logic signed [13:0] quarter_maximum_q [4];

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 16; i++) begin
      held_value_q[i] <= value_q[i];
    end
    for (int i = 0; i < 4; i++) begin
      quarter_maximum_q[i] <= quarter_maximum[i];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: distances within and between quarters
  // --------------------------------------------------------------------------

  // A penalty is the distance of its value to the quarter maximum plus the
  // distance of that quarter to the largest quarter, limited to 123. Both
  // parts are limited to 123 first, which leaves the limited sum unchanged.
  logic [6:0] inner_distance [16];

  for (genvar i = 0; i < 16; i++) begin : g_inner
    logic [13:0] distance;

    assign distance          = quarter_maximum_q[i / 4] - held_value_q[i];
    assign inner_distance[i] = (distance > 14'(PENALTY_LIMIT)) ? PENALTY_LIMIT : distance[6:0];
  end

  // Every pair of quarters is compared at once. A winner beats every later
  // quarter and is beaten by no earlier one, so a tie goes to the lower index.
  // A loser's distance is held as a 7-bit part and a +1 bit when it comes
  // from a negative difference, so that no negation adder is needed.
  logic [3:0][3:0] beats;
  logic [3:0][3:0][6:0] loser_distance;
  logic [3:0][3:0]      loser_increment;

  for (genvar p = 0; p < 4; p++) begin : g_first
    for (genvar q = 0; q < 4; q++) begin : g_second
      if (p < q) begin : g_compare
        logic signed [14:0] difference;
        logic               positive_large;
        logic               negative_large;

        assign difference     = 15'(quarter_maximum_q[p]) - 15'(quarter_maximum_q[q]);
        assign positive_large = (difference > 15'sd122);
        assign negative_large = (difference < -15'sd122);

        assign beats[p][q] = ~difference[14];
        assign beats[q][p] = difference[14];

        // q loses to p
        assign loser_distance[p][q]  = positive_large ? PENALTY_LIMIT : difference[6:0];
        assign loser_increment[p][q] = 1'b0;

        // p loses to q
        assign loser_distance[q][p]  = negative_large ? PENALTY_LIMIT : ~difference[6:0];
        assign loser_increment[q][p] = ~negative_large;
      end else if (p == q) begin : g_same
        assign beats[p][q]           = 1'b1;
        assign loser_distance[p][q]  = '0;
        assign loser_increment[p][q] = 1'b0;
      end
    end
  end

  logic [3:0]      winner;
  logic [3:0][6:0] outer_distance;
  logic [3:0]      outer_increment;

  for (genvar p = 0; p < 4; p++) begin : g_winner
    assign winner[p] = &beats[p];
  end

  always_comb begin
    outer_distance  = '0;
    outer_increment = '0;
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        outer_distance[q]  = outer_distance[q] | ({7{winner[p]}} & loser_distance[p][q]);
        outer_increment[q] = outer_increment[q] | (winner[p] & loser_increment[p][q]);
      end
    end
  end

  logic [6:0] inner_distance_q  [16];
  logic [6:0] outer_distance_q  [4];
  logic [3:0] outer_increment_q;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 16; i++) begin
      inner_distance_q[i] <= inner_distance[i];
    end
    for (int q = 0; q < 4; q++) begin
      outer_distance_q[q] <= outer_distance[q];
    end
    outer_increment_q <= outer_increment;
  end

  // --------------------------------------------------------------------------
  // Stage 6: limited penalties
  // --------------------------------------------------------------------------

  logic [15:0][6:0] limited;

  for (genvar i = 0; i < 16; i++) begin : g_penalty
    logic [7:0] total;

    assign total      = {1'b0, inner_distance_q[i]} + {1'b0, outer_distance_q[i / 4]} + 8'(outer_increment_q[i / 4]);
    assign limited[i] = (total > 8'(PENALTY_LIMIT)) ? PENALTY_LIMIT : total[6:0];
  end

  always_ff @(posedge gated_clk) begin
    penalty <= limited;
  end

endmodule
