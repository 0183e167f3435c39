// ============================================================================
// llr_unit.sv : bit LLRs from forward and backward metrics
// ============================================================================

module llr_unit (
  input  logic            clk,
  input  logic            run_enable,
  input  logic            scan_enable,
  input  logic [3:0][8:0] beta,
  input  logic [3:1][8:0] alpha_relative,
  output logic [9:0]      llr
);

  localparam logic signed [9:0] LIMIT_HIGH = 10'sd15;
  localparam logic signed [9:0] LIMIT_LOW  = -10'sd15;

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
  // Stage 1: backward metrics relative to state -3
  // --------------------------------------------------------------------------

  logic [3:1][8:0] beta_relative;
  logic [3:1][8:0] beta_relative_q;

  for (genvar state = 1; state < 4; state++) begin : g_beta
    assign beta_relative[state] = beta[state] - beta[0];
  end

  always_ff @(posedge gated_clk) begin
    beta_relative_q <= beta_relative;
  end

  // --------------------------------------------------------------------------
  // Stage 2: forward metrics from the buffer
  // --------------------------------------------------------------------------

  // The buffer's read multiplexer takes most of a cycle, so its data is
  // registered before the sum.
  logic [3:1][8:0] alpha_relative_q;
  logic [3:1][8:0] beta_delayed_q;

  always_ff @(posedge gated_clk) begin
    alpha_relative_q <= alpha_relative;
    beta_delayed_q   <= beta_relative_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: a-posteriori sums
  // --------------------------------------------------------------------------

  // Both relative metrics lie within +-129, so the 9-bit differences read as
  // signed are exact and their sum needs ten bits.
  logic signed [9:0] posterior   [4];
  logic signed [9:0] posterior_q [4];

  assign posterior[0] = '0;

  for (genvar state = 1; state < 4; state++) begin : g_posterior
    logic signed [8:0] alpha_part;
    logic signed [8:0] beta_part;

    assign alpha_part       = alpha_relative_q[state];
    assign beta_part        = beta_delayed_q[state];
    assign posterior[state] = alpha_part + beta_part;
  end

  always_ff @(posedge gated_clk) begin
    for (int state = 0; state < 4; state++) begin
      posterior_q[state] <= posterior[state];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: max* over each bit value
  // --------------------------------------------------------------------------

  logic [10:0] extended [4];

  for (genvar state = 0; state < 4; state++) begin : g_extend
    assign extended[state] = 11'(posterior_q[state]);
  end

  // Gray labels are -3 = 00, -1 = 01, +1 = 11 and +3 = 10. Pair 2b holds the
  // states whose bit b (0 = first, 1 = second) is 0, pair 2b + 1 those where
  // it is 1.
  logic [10:0] pair_first  [4];
  logic [10:0] pair_second [4];
  logic [10:0] pair_larger [4];
  logic [1:0]  pair_correction [4];

  assign pair_first[0]  = extended[0];
  assign pair_second[0] = extended[1];
  assign pair_first[1]  = extended[2];
  assign pair_second[1] = extended[3];
  assign pair_first[2]  = extended[0];
  assign pair_second[2] = extended[3];
  assign pair_first[3]  = extended[1];
  assign pair_second[3] = extended[2];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    maxstar #(.WIDTH(11)) u_maxstar (
      .first      (pair_first[pair]),
      .second     (pair_second[pair]),
      .larger     (pair_larger[pair]),
      .correction (pair_correction[pair])
    );
  end

  // The corrections are added in stage 5, together with the difference.
  logic [10:0] pair_larger_q     [4];
  logic [1:0]  pair_correction_q [4];

  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_larger_q[pair]     <= pair_larger[pair];
      pair_correction_q[pair] <= pair_correction[pair];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: difference, rounding and saturation
  // --------------------------------------------------------------------------

  // Halving with an increment for odd positive values rounds half away from
  // zero, because the floor already rounds odd negative values away.
  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_round
    logic signed [10:0] difference;
    logic signed [9:0]  half;
    logic               increment;
    logic [4:0]         unclipped;
    logic [4:0]         rounded;

    assign difference = pair_larger_q[2 * bit_index] + 11'(pair_correction_q[2 * bit_index])
                      - pair_larger_q[2 * bit_index + 1] - 11'(pair_correction_q[2 * bit_index + 1]);
    assign half       = difference[10:1];
    assign increment  = ~difference[10] & difference[0];
    assign unclipped  = half[4:0] + 5'(increment);

    always_comb begin
      if (half >= LIMIT_HIGH) begin
        rounded = LIMIT_HIGH[4:0];
      end else if (half <= LIMIT_LOW) begin
        rounded = LIMIT_LOW[4:0];
      end else begin
        rounded = unclipped;
      end
    end

    assign llr[5 * bit_index +: 5] = rounded;
  end

endmodule
