// ============================================================================
// llr_reorder_output.sv : beat select, skid buffer and LLR port
// ============================================================================

module llr_reorder_output (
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
  // SRAM output stage
  // ---------------------------------------------------------------------------

  // The SRAM outputs hold a beat until the next read, so they serve as the
  // first buffer stage. The read credits of the read unit never let a new read
  // land while the beat held there has no place to go.
  logic       read_valid;
  logic [2:0] pair_select;
  logic [5:0] beat_select;
  logic       read_to_port;
  logic       read_to_skid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid || (read_valid && !read_to_port && !read_to_skid);
    end
  end

  // The selects are kept one-hot so that the beat select is a plain AND-OR
  // after the SRAM outputs: pair_select by bank pair, beat_select by shift
  // for an even first word (bits 2:0) and an odd first word (bits 5:3).
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int pair = 0; pair < 3; pair++) begin
        pair_select[pair] <= (beat_first_bank[2:1] == 2'(pair));
      end
      for (int shift = 0; shift < 3; shift++) begin
        beat_select[shift]     <= !beat_first_bank[0] && (beat_shift == 2'(shift));
        beat_select[shift + 3] <= beat_first_bank[0] && (beat_shift == 2'(shift));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat select
  // ---------------------------------------------------------------------------

  logic [59:0]  word_even;
  logic [59:0]  word_odd;
  logic [119:0] even_first;
  logic [119:0] odd_first;
  logic [79:0]  beat;

  always_comb begin
    word_even = '0;
    word_odd  = '0;
    for (int pair = 0; pair < 3; pair++) begin
      word_even = word_even | ({60{pair_select[pair]}} & read_data[2*pair][59:0]);
      word_odd  = word_odd  | ({60{pair_select[pair]}} & read_data[2*pair+1][59:0]);
    end
  end

  always_comb begin
    even_first = {word_odd, word_even};
    odd_first  = {word_even, word_odd};
    beat       = '0;
    for (int shift = 0; shift < 3; shift++) begin
      beat = beat | ({80{beat_select[shift]}}     & even_first[20*shift +: 80]);
      beat = beat | ({80{beat_select[shift + 3]}} & odd_first[20*shift +: 80]);
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  localparam int SKID_DEPTH = 2;

  logic [79:0] skid [SKID_DEPTH];
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic [1:0]  skid_count;
  logic        skid_full;
  logic        skid_empty;
  logic        port_load;
  logic        skid_pop;

  assign skid_full  = (skid_count == 2'd2);
  assign skid_empty = (skid_count == 2'd0);

  // Port register and buffer moves
  always_comb begin
    port_load    = !llr_valid || llr_ready;
    skid_pop     = port_load && !skid_empty;
    read_to_port = port_load && skid_empty && read_valid;
    read_to_skid = read_valid && !read_to_port && !skid_full;
  end

  // The held beat is written into the free entry whenever one exists, so the
  // entry clock gates do not wait for llr_ready; only the pointer follows it.
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : gen_skid

    logic        entry_clock;
    logic [79:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && !skid_full && (skid_write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= beat;
    end

    assign skid[entry] = stored;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
      skid_count         <= 2'd0;
    end else begin
      if (read_to_skid) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      skid_count <= skid_count + 2'(read_to_skid) - 2'(skid_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // LLR port registers
  // ---------------------------------------------------------------------------

  logic port_clock;

  assign beat_pop = llr_valid && llr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else if (port_load) begin
      llr_valid <= !skid_empty || read_valid;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (skid_pop || read_to_port),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  logic [2:0] port_select;

  assign port_select = {!skid_empty && skid_read_pointer, !skid_empty && !skid_read_pointer, skid_empty};

  always_ff @(posedge port_clock) begin
    llr_data <= ({80{port_select[0]}} & beat)
              | ({80{port_select[1]}} & skid[0])
              | ({80{port_select[2]}} & skid[1]);
  end

endmodule
