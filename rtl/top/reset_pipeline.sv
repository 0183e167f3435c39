// ============================================================================
// reset_pipeline.sv : synchronous reset port register and stages
// ============================================================================

module reset_pipeline #(
  parameter int STAGES = 3
) (
  input  logic              clk,
  input  logic              reset_n_in,
  input  logic              test_mode,
  output logic [STAGES-1:1] reset_n
);

  logic [STAGES-1:0] stage;

  // ---------------------------------------------------------------------------
  // Port register and stages
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_n_in};
  end

  // ---------------------------------------------------------------------------
  // Test bypass
  // ---------------------------------------------------------------------------

  // In test mode every stage output follows the port, so that scan capture
  // controls the reset of each register directly. The port register itself
  // drives only the next stage.
  always_comb begin
    for (int k = 1; k < STAGES; k++) begin
      reset_n[k] = test_mode ? reset_n_in : stage[k];
    end
  end

endmodule
