// ============================================================================
// operand_regs.sv : operand set of each lane, loaded at run start
// ============================================================================

module operand_regs (
  input  logic             clk,
  input  logic             run_enable,
  input  logic             scan_enable,
  input  logic [19:0]      port_taps,
  input  logic             port_load,
  input  logic [99:0]      operand_data,
  input  logic             load,
  input  logic             edge_lane,
  output logic [19:0]      taps,
  output logic [7:0][10:0] negated_constants
);

  // --------------------------------------------------------------------------
  // Lane sets
  // --------------------------------------------------------------------------

  logic [1:0][99:0] lane_set;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        lane_clk;
    logic [99:0] lane_set_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (run_enable & load & (edge_lane == 1'(lane))),
      .test_enable (scan_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_set_q <= operand_data;
    end

    assign lane_set[lane] = lane_set_q;
  end

  // --------------------------------------------------------------------------
  // Stage operands
  // --------------------------------------------------------------------------

  // One register, loaded at every enabled edge with the set of the lane whose
  // beat comes next (the other lane than the edge register's), serves two
  // branch stages: its taps feed stage 1 of that beat, and its constants feed
  // stage 3 of the beat two edges older of the same lane. This keeps the lane
  // multiplexers and their fanout out of the arithmetic paths. At a run start
  // the lane set is loaded one edge late, so the taps come from the port.
  // The constants are stored negated for the adders of stage 3.
  logic [99:0] next_set;
  logic [19:0] next_taps;

  assign next_set  = edge_lane ? lane_set[0] : lane_set[1];
  assign next_taps = port_load ? port_taps : next_set[19:0];

  logic [7:0][10:0] next_negated;

  for (genvar j = 0; j < 8; j++) begin : g_negate
    assign next_negated[j] = -{1'b0, next_set[20 + 10 * j +: 10]};
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    taps              <= next_taps;
    negated_constants <= next_negated;
  end

endmodule
