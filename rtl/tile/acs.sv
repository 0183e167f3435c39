// ============================================================================
// acs.sv : two-stage four-state metric update, two lanes
// ============================================================================

module acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic             clk,
  input  logic             run_enable,
  input  logic             scan_enable,
  input  logic [15:0][6:0] penalty,
  input  logic             init_zero,
  input  logic             seed_select,
  input  logic [3:0][8:0]  seed,
  output logic [3:0][8:0]  metric_in,
  output logic [3:0][8:0]  metric
);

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
  // Stage 1: candidates and first max*
  // --------------------------------------------------------------------------

  // The two lanes alternate every cycle, so the metric register always holds
  // the result of the lane that enters stage 1 next.
  always_comb begin
    if (init_zero) begin
      metric_in = '0;
    end else if (seed_select) begin
      metric_in = seed;
    end else begin
      metric_in = metric;
    end
  end

  logic [3:0][3:0][8:0] candidate;
  logic [3:0][8:0]      low_larger;
  logic [3:0][1:0]      low_correction;
  logic [3:0][8:0]      high_larger;
  logic [3:0][1:0]      high_correction;

  for (genvar target = 0; target < 4; target++) begin : g_target

    for (genvar source = 0; source < 4; source++) begin : g_source
      localparam int BRANCH = BACKWARD ? 4 * target + source : 4 * source + target;

      assign candidate[target][source] = metric_in[source] - {2'b00, penalty[BRANCH]};
    end

    maxstar #(.WIDTH(9)) u_low (
      .first      (candidate[target][0]),
      .second     (candidate[target][1]),
      .larger     (low_larger[target]),
      .correction (low_correction[target])
    );

    maxstar #(.WIDTH(9)) u_high (
      .first      (candidate[target][2]),
      .second     (candidate[target][3]),
      .larger     (high_larger[target]),
      .correction (high_correction[target])
    );

  end

  // The first corrections are added in stage 2, which has the shorter path.
  logic [3:0][8:0] low_larger_q;
  logic [3:0][1:0] low_correction_q;
  logic [3:0][8:0] high_larger_q;
  logic [3:0][1:0] high_correction_q;

  always_ff @(posedge gated_clk) begin
    low_larger_q      <= low_larger;
    low_correction_q  <= low_correction;
    high_larger_q     <= high_larger;
    high_correction_q <= high_correction;
  end

  // --------------------------------------------------------------------------
  // Stage 2: second max*
  // --------------------------------------------------------------------------

  logic [3:0][8:0] update;

  for (genvar target = 0; target < 4; target++) begin : g_update
    logic [8:0] pair_low;
    logic [8:0] pair_high;
    logic [8:0] final_larger;
    logic [1:0] final_correction;

    assign pair_low  = low_larger_q[target] + 9'(low_correction_q[target]);
    assign pair_high = high_larger_q[target] + 9'(high_correction_q[target]);

    maxstar #(.WIDTH(9)) u_final (
      .first      (pair_low),
      .second     (pair_high),
      .larger     (final_larger),
      .correction (final_correction)
    );

    assign update[target] = final_larger + 9'(final_correction);
  end

  always_ff @(posedge gated_clk) begin
    metric <= update;
  end

endmodule
