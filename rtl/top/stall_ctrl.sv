// ============================================================================
// stall_ctrl.sv : global stall register and enable pipeline
// ============================================================================

module stall_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       feeder_hold,
  input  logic       reorder_hold,
  input  logic       pause,
  output logic [7:0] run_en,
  output logic       step_en_feeder,
  output logic       step_en_opgen,
  output logic       step_en_reorder,
  output logic       step_en_next
);

  logic stall_q;

  // --------------------------------------------------------------------------
  // Stall decision
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= feeder_hold | reorder_hold | pause;
    end
  end

  // --------------------------------------------------------------------------
  // Enable pipeline
  // --------------------------------------------------------------------------

  // One register per tile column; the tile registers run_en once more, so the
  // gated tile registers hold from the third edge after stall_q is set. The
  // keep attribute stops synthesis from merging the identical copies.
  for (genvar column = 0; column < 8; column++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        run_en[column] <= 1'b1;
      end else begin
        run_en[column] <= ~stall_q;
      end
    end
  end

  // Spine copies match the tiles' run_en_q, one stage after step_en_next
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_en_next <= 1'b1;
    end else begin
      step_en_next <= ~stall_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_en_feeder <= 1'b1;
    end else begin
      step_en_feeder <= step_en_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_en_opgen <= 1'b1;
    end else begin
      step_en_opgen <= step_en_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_en_reorder <= 1'b1;
    end else begin
      step_en_reorder <= step_en_next;
    end
  end

endmodule
