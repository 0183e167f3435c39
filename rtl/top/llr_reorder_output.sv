// ============================================================================
// llr_reorder_output.sv : beat select, skid buffer and LLR port
// ============================================================================

module llr_reorder_output #(
  parameter int OUTPUT_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] read_data [6],

  input  logic        beat_valid,
  input  logic [2:0]  beat_first_bank,
  input  logic [1:0]  beat_shift,
  output logic        beat_pop,

  output logic        llr_valid,
  output logic [79:0] llr_data,
  input  logic        llr_ready
);

  // ---------------------------------------------------------------------------
  // SRAM read cycle
  // ---------------------------------------------------------------------------

  logic       read_valid;
  logic [2:0] read_first_bank;
  logic [1:0] read_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      read_first_bank <= beat_first_bank;
      read_shift      <= beat_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data registers
  // ---------------------------------------------------------------------------

  // Only the three-way bank pair select sits between the SRAM outputs and
  // these registers; the wider word and shift selects follow them, because
  // the SRAM clock-to-output takes a large part of the cycle.
  logic [1:0]  read_pair;
  logic        word_clock;
  logic [59:0] word_even;
  logic [59:0] word_odd;
  logic        word_valid;
  logic        word_first_odd;
  logic [1:0]  word_shift;

  assign read_pair = read_first_bank[2:1];

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    case (read_pair)
      2'd1: begin
        word_even <= read_data[2][59:0];
        word_odd  <= read_data[3][59:0];
      end
      2'd2: begin
        word_even <= read_data[4][59:0];
        word_odd  <= read_data[5][59:0];
      end
      default: begin
        word_even <= read_data[0][59:0];
        word_odd  <= read_data[1][59:0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      word_first_odd <= read_first_bank[0];
      word_shift     <= read_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat select
  // ---------------------------------------------------------------------------

  logic [119:0] word_pair;
  logic [79:0]  beat;

  always_comb begin
    word_pair = word_first_odd ? {word_even, word_odd} : {word_odd, word_even};
    case (word_shift)
      2'd1:    beat = word_pair[99:20];
      2'd2:    beat = word_pair[119:40];
      default: beat = word_pair[79:0];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [79:0] buffer [OUTPUT_DEPTH];
  logic [2:0]  buffer_write_pointer;
  logic [2:0]  buffer_read_pointer;
  logic [2:0]  buffer_count;
  logic        buffer_take;

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : gen_buffer

    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && (buffer_write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [79:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= beat;
    end

    assign buffer[entry] = stored;

  end

  // The port register takes a beat when it is empty or its beat is being taken
  // at this edge; llr_ready therefore reaches these enables directly.
  assign buffer_take = (buffer_count != 3'd0) && (!llr_valid || llr_ready);
  assign beat_pop    = buffer_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= 3'd0;
      buffer_read_pointer  <= 3'd0;
      buffer_count         <= 3'd0;
    end else begin
      if (word_valid) begin
        buffer_write_pointer <= (buffer_write_pointer == 3'(OUTPUT_DEPTH - 1)) ? 3'd0 : buffer_write_pointer + 3'd1;
      end
      if (buffer_take) begin
        buffer_read_pointer <= (buffer_read_pointer == 3'(OUTPUT_DEPTH - 1)) ? 3'd0 : buffer_read_pointer + 3'd1;
      end
      buffer_count <= buffer_count + {2'd0, word_valid} - {2'd0, buffer_take};
    end
  end

  // ---------------------------------------------------------------------------
  // LLR port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else if (!llr_valid || llr_ready) begin
      llr_valid <= (buffer_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_take) begin
      llr_data <= buffer[buffer_read_pointer];
    end
  end

endmodule
