// ============================================================================
// ring_handshake_sink.sv : four-phase acknowledge side of a crossing
// ============================================================================

module ring_handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic acknowledge,
  output logic capture
);

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  logic request_sync;

  sync_2ff u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------

  // The held data of the other side is stable from before its request rose
  // until this acknowledge has been seen there.
  assign capture = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

endmodule
