// ============================================================================
// tile_ctrl.sv : lane step sequencing and unit control pipeline
// ============================================================================

module tile_ctrl #(
  parameter int WINDOW       = 16,
  parameter int ADDRESS_BITS = $clog2(WINDOW)
) (
  input  logic                    clk,
  input  logic                    run_enable,
  input  logic                    scan_enable,
  input  logic                    rst_n,
  input  logic                    beat_valid,
  input  logic                    beat_lane,
  input  logic                    beat_start,
  input  logic                    beat_first,
  output logic                    operand_load,
  output logic                    store_write_enable,
  output logic [ADDRESS_BITS-1:0] store_write_address,
  output logic                    store_read_lane,
  output logic [ADDRESS_BITS-1:0] store_read_address,
  output logic                    forward_init,
  output logic                    slot_start,
  output logic                    alpha_read_lane,
  output logic [ADDRESS_BITS-1:0] alpha_read_address,
  output logic                    alpha_write_enable,
  output logic                    alpha_write_lane,
  output logic [ADDRESS_BITS-1:0] alpha_write_address,
  output logic                    output_valid,
  output logic                    output_lane,
  output logic [7:0]              output_position
);

  // --------------------------------------------------------------------------
  // Run geometry
  // --------------------------------------------------------------------------

  localparam int SEGMENT     = 256;

  // pipeline stages after the edge register
  localparam int BRANCH_STAGES = 6;
  localparam int METRIC_STAGE  = BRANCH_STAGES;
  localparam int READ_STAGE    = BRANCH_STAGES + 1;
  localparam int WRITE_STAGE   = BRANCH_STAGES + 2;
  localparam int OUTPUT_STAGE  = BRANCH_STAGES + 4;

  localparam int LAST_WINDOW = (SEGMENT + WINDOW - 1) / WINDOW - 1;
  localparam int LAST_LENGTH = SEGMENT - WINDOW * LAST_WINDOW;
  localparam int FINAL_SLOT  = LAST_WINDOW + 2;
  localparam int SLOT_BITS   = $clog2(FINAL_SLOT + 1);

  localparam logic [SLOT_BITS-1:0]    SLOT_FINAL       = SLOT_BITS'(FINAL_SLOT);
  localparam logic [SLOT_BITS-1:0]    SLOT_FORWARD_END = SLOT_BITS'(LAST_WINDOW + 1);
  localparam logic [ADDRESS_BITS-1:0] OFFSET_LAST      = ADDRESS_BITS'(WINDOW - 1);
  localparam logic [ADDRESS_BITS-1:0] OFFSET_RUN_END   = ADDRESS_BITS'(LAST_LENGTH - 1);
  localparam logic [ADDRESS_BITS:0]   LENGTH_LAST      = (ADDRESS_BITS + 1)'(LAST_LENGTH);
  localparam int                      FINAL_START      = (FINAL_SLOT % 2 == 1) ? WINDOW - LAST_LENGTH : LAST_LENGTH - 1;
  localparam logic [ADDRESS_BITS-1:0] ADDRESS_FINAL    = ADDRESS_BITS'(FINAL_START);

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
  // Lane state
  // --------------------------------------------------------------------------

  // The state describes the lane's next step. The lanes alternate on every
  // enabled edge, so a register pair in rotation holds both lanes: the
  // delayed copy always belongs to the lane of the beat now in the edge
  // register.
  logic                    state_active;
  logic [SLOT_BITS-1:0]    state_slot;
  logic [ADDRESS_BITS-1:0] state_offset;
  logic [ADDRESS_BITS-1:0] state_address;
  logic                    state_first;

  logic                    delayed_active;
  logic [SLOT_BITS-1:0]    delayed_slot;
  logic [ADDRESS_BITS-1:0] delayed_offset;
  logic [ADDRESS_BITS-1:0] delayed_address;
  logic                    delayed_first;

  // current step
  logic                    step_active;
  logic [SLOT_BITS-1:0]    step_slot;
  logic [ADDRESS_BITS-1:0] step_offset;
  logic [ADDRESS_BITS-1:0] step_address;
  logic                    step_first;

  assign step_active  = beat_valid & (beat_start | delayed_active);
  assign step_slot    = beat_start ? '0 : delayed_slot;
  assign step_offset  = beat_start ? '0 : delayed_offset;
  assign step_address = delayed_address;
  assign step_first   = beat_start ? beat_first : delayed_first;

  // advance by one step
  logic                    slot_end;
  logic                    run_end;
  logic                    address_up;
  logic                    next_up;
  logic [SLOT_BITS-1:0]    next_slot;
  logic [ADDRESS_BITS-1:0] next_offset;
  logic [ADDRESS_BITS-1:0] next_address;

  assign slot_end    = (step_offset == OFFSET_LAST);
  assign run_end     = (step_slot == SLOT_FINAL) & (step_offset == OFFSET_RUN_END);
  assign address_up  = step_slot[0];
  assign next_slot   = slot_end ? step_slot + 1'b1 : step_slot;
  assign next_offset = slot_end ? '0 : step_offset + 1'b1;
  assign next_up     = next_slot[0];

  // Window k is stored upward for even k and downward for odd k, so B reads
  // window k in reverse from the entries that F fills with window k + 1. The
  // final slot starts inside the window, where the short last window ends.
  always_comb begin
    if (!slot_end) begin
      next_address = address_up ? step_address + 1'b1 : step_address - 1'b1;
    end else if (next_slot == SLOT_FINAL) begin
      next_address = ADDRESS_FINAL;
    end else if (next_up) begin
      next_address = '0;
    end else begin
      next_address = OFFSET_LAST;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state_active   <= 1'b0;
      delayed_active <= 1'b0;
    end else begin
      state_active   <= step_active & ~run_end;
      delayed_active <= state_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    state_slot      <= next_slot;
    state_offset    <= next_offset;
    state_address   <= next_address;
    state_first     <= step_first;
    delayed_slot    <= state_slot;
    delayed_offset  <= state_offset;
    delayed_address <= state_address;
    delayed_first   <= state_first;
  end

  // --------------------------------------------------------------------------
  // Step decode
  // --------------------------------------------------------------------------

  logic       forward_full;
  logic       forward_last;
  logic       forward_write;
  logic       backward_valid;
  logic       forward_start;
  logic [8:0] window_end;
  logic [7:0] position;

  // F writes symbols from slot 1 on, and only the short window's symbols in
  // the last forward slot.
  assign forward_full   = (step_slot != '0) & (step_slot < SLOT_FORWARD_END);
  assign forward_last   = (step_slot == SLOT_FORWARD_END) & ({1'b0, step_offset} < LENGTH_LAST);
  assign forward_write  = step_active & (forward_full | forward_last);
  assign backward_valid = step_active & (step_slot >= SLOT_BITS'(2));
  assign forward_start  = (step_offset == '0) & ((step_slot == '0) | ((step_slot == SLOT_BITS'(1)) & step_first));
  assign window_end     = (step_slot == SLOT_FINAL) ? 9'(SEGMENT) : 9'(WINDOW) * (9'(step_slot) - 9'd1);
  assign position       = 8'(window_end - 9'd1 - 9'(step_offset));

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  // Stage n is registered at the n-th enabled edge after the edge that takes
  // the beat into the edge registers.

  logic [OUTPUT_STAGE:1]                   lane_pipe;
  logic [OUTPUT_STAGE:1]                   backward_valid_pipe;
  logic [WRITE_STAGE:1]                    forward_write_pipe;
  logic [WRITE_STAGE:1][ADDRESS_BITS-1:0]  address_pipe;
  logic [METRIC_STAGE:1]                   forward_init_pipe;
  logic [METRIC_STAGE:1]                   slot_start_pipe;
  logic [OUTPUT_STAGE:1][7:0]              position_pipe;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      backward_valid_pipe <= '0;
      forward_write_pipe  <= '0;
    end else begin
      backward_valid_pipe <= {backward_valid_pipe[OUTPUT_STAGE-1:1], backward_valid};
      forward_write_pipe  <= {forward_write_pipe[WRITE_STAGE-1:1], forward_write};
    end
  end

  always_ff @(posedge gated_clk) begin
    lane_pipe         <= {lane_pipe[OUTPUT_STAGE-1:1], beat_lane};
    address_pipe      <= {address_pipe[WRITE_STAGE-1:1], step_address};
    forward_init_pipe <= {forward_init_pipe[METRIC_STAGE-1:1], forward_start};
    slot_start_pipe   <= {slot_start_pipe[METRIC_STAGE-1:1], (step_offset == '0)};
    position_pipe     <= {position_pipe[OUTPUT_STAGE-1:1], position};
  end

  // --------------------------------------------------------------------------
  // Unit controls
  // --------------------------------------------------------------------------

  // operand sets
  assign operand_load = beat_valid & beat_start;

  // sample store, write at edge 1 and read for the lane's next step
  assign store_write_enable  = forward_write;
  assign store_write_address = step_address;
  assign store_read_lane     = lane_pipe[1];
  assign store_read_address  = state_address;

  // metric units, stage 1
  assign forward_init = forward_init_pipe[METRIC_STAGE];
  assign slot_start   = slot_start_pipe[METRIC_STAGE];

  // alpha buffer, read for the LLR and overwritten one edge later
  assign alpha_read_lane     = lane_pipe[READ_STAGE];
  assign alpha_read_address  = address_pipe[READ_STAGE];
  assign alpha_write_enable  = forward_write_pipe[WRITE_STAGE];
  assign alpha_write_lane    = lane_pipe[WRITE_STAGE];
  assign alpha_write_address = address_pipe[WRITE_STAGE];

  // LLR pair, registered in the output register
  assign output_valid    = backward_valid_pipe[OUTPUT_STAGE];
  assign output_lane     = lane_pipe[OUTPUT_STAGE];
  assign output_position = position_pipe[OUTPUT_STAGE];

endmodule
