// ============================================================================
// ring_handshake_source.sv : four-phase request side of a crossing
// ============================================================================

module ring_handshake_source #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] held_data,
  output logic             load,
  output logic             done
);

  // ---------------------------------------------------------------------------
  // Acknowledge synchronizer
  // ---------------------------------------------------------------------------

  logic acknowledge_sync;

  sync_2ff u_sync_acknowledge (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Transfer sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WAIT_IDLE = 2'd0,
    SETTLE    = 2'd1,
    WAIT_ACK  = 2'd2
  } state_t;

  state_t state;

  // A new transfer starts only when the other side shows no acknowledge, so a
  // side that was reset alone resumes cleanly. The data register is loaded one
  // edge before the request rises.
  assign load = (state == WAIT_IDLE) && !acknowledge_sync;
  assign done = (state == WAIT_ACK) && acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= WAIT_IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (load) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          request <= 1'b1;
          state   <= WAIT_ACK;
        end
        WAIT_ACK: begin
          if (done) begin
            request <= 1'b0;
            state   <= WAIT_IDLE;
          end
        end
        default: begin
          request <= 1'b0;
          state   <= WAIT_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Held data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_data <= '0;
    end else if (load) begin
      held_data <= data_in;
    end
  end

endmodule
