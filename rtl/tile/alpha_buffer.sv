// ============================================================================
// alpha_buffer.sv : one window of relative forward metrics per lane
// ============================================================================

module alpha_buffer #(
  parameter int WINDOW       = 16,
  parameter int ADDRESS_BITS = $clog2(WINDOW)
) (
  input  logic                    clk,
  input  logic                    run_enable,
  input  logic                    scan_enable,
  input  logic                    write_enable,
  input  logic                    write_lane,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [3:0][8:0]         write_metric,
  input  logic                    read_lane,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [3:1][8:0]         read_relative
);

  // --------------------------------------------------------------------------
  // Relative metrics
  // --------------------------------------------------------------------------

  // The LLR unit uses only the metrics relative to state -3, so only those
  // three are stored.
  logic [3:1][8:0] write_relative;

  for (genvar state = 1; state < 4; state++) begin : g_relative
    assign write_relative[state] = write_metric[state] - write_metric[0];
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [26:0] masked [2 * WINDOW];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar index = 0; index < WINDOW; index++) begin : g_entry
      logic        entry_clk;
      logic [26:0] entry_q;
      logic        read_select;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (run_enable & write_enable & (write_lane == 1'(lane)) & (write_address == ADDRESS_BITS'(index))),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_relative;
      end

      assign read_select                   = (read_lane == 1'(lane)) & (read_address == ADDRESS_BITS'(index));
      assign masked[WINDOW * lane + index] = {27{read_select}} & entry_q;
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  always_comb begin
    read_relative = '0;
    for (int index = 0; index < 2 * WINDOW; index++) begin
      read_relative = read_relative | masked[index];
    end
  end

endmodule
