// ============================================================================
// selenge_tile.sv : two-lane sliding-window log-MAP detector tile
// ============================================================================

module selenge_tile #(
  parameter int WINDOW = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run_en,
  input  logic        fd_valid,
  input  logic        fd_lane,
  input  logic        fd_start,
  input  logic        fd_first,
  input  logic [7:0]  fd_fwd,
  input  logic [7:0]  fd_rev,
  input  logic [99:0] op_data,
  output logic        lo_valid,
  output logic        lo_lane,
  output logic [7:0]  lo_pos,
  output logic [9:0]  lo_llr,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  localparam int ADDRESS_BITS  = $clog2(WINDOW);
  localparam int ENABLE_COPIES = 7;

  // --------------------------------------------------------------------------
  // Reset and enable registers
  // --------------------------------------------------------------------------

  // The enable copies are forced on while rst_n is low, so that every gated
  // control register sees the reset within two edges even during a stall.
  // Each copy is kept, so that synthesis does not merge them into one
  // register driving every clock gate.
  logic                     reset_q;
  logic [ENABLE_COPIES-1:0] run_en_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  for (genvar copy = 0; copy < ENABLE_COPIES; copy++) begin : g_enable
    (* keep *)
    always_ff @(posedge clk) begin
      run_en_q[copy] <= run_en | ~rst_n;
    end
  end

  // --------------------------------------------------------------------------
  // Edge registers
  // --------------------------------------------------------------------------

  logic edge_clk;

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (run_en_q[0]),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  logic        beat_valid_q;
  logic        beat_lane_q;
  logic        beat_start_q;
  logic        beat_first_q;
  logic [7:0]  forward_sample_q;
  logic [7:0]  reverse_sample_q;
  logic [99:0] operand_data_q;

  always_ff @(posedge edge_clk) begin
    if (!reset_q) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= fd_valid;
    end
  end

  always_ff @(posedge edge_clk) begin
    beat_lane_q      <= fd_lane;
    beat_start_q     <= fd_start;
    beat_first_q     <= fd_first;
    forward_sample_q <= fd_fwd;
    reverse_sample_q <= fd_rev;
    operand_data_q   <= op_data;
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic                    operand_load;
  logic                    store_write_enable;
  logic [ADDRESS_BITS-1:0] store_write_address;
  logic                    store_read_lane;
  logic [ADDRESS_BITS-1:0] store_read_address;
  logic                    forward_init;
  logic                    slot_start;
  logic                    alpha_read_lane;
  logic [ADDRESS_BITS-1:0] alpha_read_address;
  logic                    alpha_write_enable;
  logic                    alpha_write_lane;
  logic [ADDRESS_BITS-1:0] alpha_write_address;
  logic                    output_valid;
  logic                    output_lane;
  logic [7:0]              output_position;

  tile_ctrl #(
    .WINDOW (WINDOW)
  ) u_ctrl (
    .clk                 (clk),
    .run_enable          (run_en_q[0]),
    .scan_enable         (scan_en),
    .rst_n               (reset_q),
    .beat_valid          (beat_valid_q),
    .beat_lane           (beat_lane_q),
    .beat_start          (beat_start_q),
    .beat_first          (beat_first_q),
    .operand_load        (operand_load),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_read_lane     (store_read_lane),
    .store_read_address  (store_read_address),
    .forward_init        (forward_init),
    .slot_start          (slot_start),
    .alpha_read_lane     (alpha_read_lane),
    .alpha_read_address  (alpha_read_address),
    .alpha_write_enable  (alpha_write_enable),
    .alpha_write_lane    (alpha_write_lane),
    .alpha_write_address (alpha_write_address),
    .output_valid        (output_valid),
    .output_lane         (output_lane),
    .output_position     (output_position)
  );

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  logic [19:0]      taps;
  logic [7:0][10:0] negated_constants;

  operand_regs u_operands (
    .clk          (clk),
    .run_enable   (run_en_q[0]),
    .scan_enable  (scan_en),
    .port_taps    (op_data[19:0]),
    .port_load    (fd_valid & fd_start),
    .operand_data (operand_data_q),
    .load         (operand_load),
    .edge_lane    (beat_lane_q),
    .taps              (taps),
    .negated_constants (negated_constants)
  );

  // --------------------------------------------------------------------------
  // Sample store for B
  // --------------------------------------------------------------------------

  logic [7:0] backward_sample;

  sample_store #(
    .WINDOW (WINDOW)
  ) u_samples (
    .clk           (clk),
    .run_enable    (run_en_q[5]),
    .scan_enable   (scan_en),
    .write_enable  (store_write_enable),
    .write_lane    (beat_lane_q),
    .write_address (store_write_address),
    .write_sample  (forward_sample_q),
    .read_lane     (store_read_lane),
    .read_address  (store_read_address),
    .read_sample   (backward_sample)
  );

  // --------------------------------------------------------------------------
  // Branch units
  // --------------------------------------------------------------------------

  logic [15:0][6:0] forward_penalty;
  logic [15:0][6:0] warmup_penalty;
  logic [15:0][6:0] backward_penalty;

  bmu u_forward_bmu (
    .clk               (clk),
    .run_enable        (run_en_q[1]),
    .scan_enable       (scan_en),
    .sample            (forward_sample_q),
    .taps              (taps),
    .negated_constants (negated_constants),
    .penalty           (forward_penalty)
  );

  bmu u_warmup_bmu (
    .clk               (clk),
    .run_enable        (run_en_q[2]),
    .scan_enable       (scan_en),
    .sample            (reverse_sample_q),
    .taps              (taps),
    .negated_constants (negated_constants),
    .penalty           (warmup_penalty)
  );

  bmu u_backward_bmu (
    .clk               (clk),
    .run_enable        (run_en_q[3]),
    .scan_enable       (scan_en),
    .sample            (backward_sample),
    .taps              (taps),
    .negated_constants (negated_constants),
    .penalty           (backward_penalty)
  );

  // --------------------------------------------------------------------------
  // Metric units
  // --------------------------------------------------------------------------

  logic [3:0][8:0] forward_metric;
  logic [3:0][8:0] warmup_metric;
  logic [3:0][8:0] backward_metric_in;

  // Only B's stage-1 metric feeds the LLR unit, and B's own result feeds
  // nothing but B.
  // verilator lint_off PINCONNECTEMPTY

  acs #(
    .BACKWARD (1'b0)
  ) u_forward_acs (
    .clk         (clk),
    .run_enable  (run_en_q[4]),
    .scan_enable (scan_en),
    .penalty     (forward_penalty),
    .init_zero   (forward_init),
    .seed_select (1'b0),
    .seed        ('0),
    .metric_in   (),
    .metric      (forward_metric)
  );

  acs #(
    .BACKWARD (1'b1)
  ) u_warmup_acs (
    .clk         (clk),
    .run_enable  (run_en_q[4]),
    .scan_enable (scan_en),
    .penalty     (warmup_penalty),
    .init_zero   (slot_start),
    .seed_select (1'b0),
    .seed        ('0),
    .metric_in   (),
    .metric      (warmup_metric)
  );

  acs #(
    .BACKWARD (1'b1)
  ) u_backward_acs (
    .clk         (clk),
    .run_enable  (run_en_q[4]),
    .scan_enable (scan_en),
    .penalty     (backward_penalty),
    .init_zero   (1'b0),
    .seed_select (slot_start),
    .seed        (warmup_metric),
    .metric_in   (backward_metric_in),
    .metric      ()
  );

  // verilator lint_on PINCONNECTEMPTY

  // --------------------------------------------------------------------------
  // Forward metric buffer
  // --------------------------------------------------------------------------

  logic [3:1][8:0] alpha_relative;

  alpha_buffer #(
    .WINDOW (WINDOW)
  ) u_alpha (
    .clk           (clk),
    .run_enable    (run_en_q[6]),
    .scan_enable   (scan_en),
    .write_enable  (alpha_write_enable),
    .write_lane    (alpha_write_lane),
    .write_address (alpha_write_address),
    .write_metric  (forward_metric),
    .read_lane     (alpha_read_lane),
    .read_address  (alpha_read_address),
    .read_relative (alpha_relative)
  );

  // --------------------------------------------------------------------------
  // LLR unit
  // --------------------------------------------------------------------------

  logic [9:0] llr;

  llr_unit u_llr (
    .clk            (clk),
    .run_enable     (run_en_q[0]),
    .scan_enable    (scan_en),
    .beta           (backward_metric_in),
    .alpha_relative (alpha_relative),
    .llr            (llr)
  );

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // Lane, position and LLR are zero outside a valid pair, so no unknown
  // value leaves the tile after reset.
  logic pair_valid;

  assign pair_valid = reset_q & output_valid;

  always_ff @(posedge edge_clk) begin
    lo_valid <= pair_valid;
    lo_lane  <= pair_valid & output_lane;
    lo_pos   <= pair_valid ? output_position : '0;
    lo_llr   <= pair_valid ? llr : '0;
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after synthesis, which connects scan_in and drives
  // scan_out.
  assign scan_out = '0;

endmodule
