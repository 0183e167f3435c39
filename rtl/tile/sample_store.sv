// ============================================================================
// sample_store.sv : one window of samples per lane for B
// ============================================================================

module sample_store #(
  parameter int WINDOW       = 16,
  parameter int ADDRESS_BITS = $clog2(WINDOW)
) (
  input  logic                    clk,
  input  logic                    run_enable,
  input  logic                    scan_enable,
  input  logic                    write_enable,
  input  logic                    write_lane,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [7:0]              write_sample,
  input  logic                    read_lane,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [7:0]              read_sample
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  logic [7:0] masked [2 * WINDOW];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar index = 0; index < WINDOW; index++) begin : g_entry
      logic       entry_clk;
      logic [7:0] entry_q;
      logic       read_select;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (run_enable & write_enable & (write_lane == 1'(lane)) & (write_address == ADDRESS_BITS'(index))),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_sample;
      end

      assign read_select                   = (read_lane == 1'(lane)) & (read_address == ADDRESS_BITS'(index));
      assign masked[WINDOW * lane + index] = {8{read_select}} & entry_q;
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  logic [7:0] selected;

  always_comb begin
    selected = '0;
    for (int index = 0; index < 2 * WINDOW; index++) begin
      selected = selected | masked[index];
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_sample <= selected;
  end

endmodule
