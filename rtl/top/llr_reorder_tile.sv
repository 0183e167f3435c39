// ============================================================================
// llr_reorder_tile.sv : capture, pair queue and word gathering
// ============================================================================

module llr_reorder_tile #(
  parameter int TILE   = 0,
  parameter int WINDOW = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_en,

  input  logic        lo_valid,
  input  logic        lo_lane,
  input  logic [7:0]  lo_pos,
  input  logic [9:0]  lo_llr,

  output logic        request,
  output logic        request_parity,
  output logic [6:0]  request_address,
  output logic [59:0] request_data,
  output logic [5:0]  request_mask,
  output logic        request_last,
  output logic [3:0]  request_slot,
  output logic        request_urgent,
  input  logic        grant,

  output logic        queue_near_full
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int QUEUE_DEPTH  = 10;
  localparam int POINTER_BITS = 4;
  localparam int COUNT_BITS   = 4;

  // A state without hold leaves five enabled edges before a later hold can
  // freeze the tiles: four already on their way through stall control and the
  // one that this state itself lets through.
  localparam int QUEUE_RESERVE = 5;

  // Lane l of this tile is segment slot k = 2 * (TILE div 3) + l of bank pair
  // TILE mod 3; the slot starts at symbol 256 k of the pair's 1,536 symbols.
  localparam int PAIR_SLOT_0   = 2 * (TILE / 3);
  localparam int PAIR_SLOT_1   = PAIR_SLOT_0 + 1;
  localparam int BASE_WORD_0   = (256 * PAIR_SLOT_0) / 6;
  localparam int BASE_WORD_1   = (256 * PAIR_SLOT_1) / 6;
  localparam int BASE_OFFSET_0 = (256 * PAIR_SLOT_0) % 6;
  localparam int BASE_OFFSET_1 = (256 * PAIR_SLOT_1) % 6;

  // ---------------------------------------------------------------------------
  // Capture of tile outputs
  // ---------------------------------------------------------------------------

  logic       capture_valid;
  logic       capture_clock;
  logic       capture_lane;
  logic [7:0] capture_pos;
  logic [9:0] capture_llr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= step_en & lo_valid;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (step_en & lo_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_lane <= lo_lane;
    capture_pos  <= lo_pos;
    capture_llr  <= lo_llr;
  end

  // ---------------------------------------------------------------------------
  // Pair queue
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [9:0] llr;
    logic       lane;
    logic [7:0] pos;
  } pair_t;

  typedef struct packed {
    logic [9:0] llr;
    logic       lane;
    logic [7:0] word;
    logic [2:0] offset;
    logic       close;
  } head_t;

  // The queue is a head register and a store of QUEUE_DEPTH - 1 entries. The
  // head register keeps the store's read multiplexer and the word arithmetic
  // out of the merge path. Every captured pair is written to the store, so
  // that the entry clock gates do not wait for the merge decision; a pair that
  // goes straight to an empty head is read out of the store at the same edge.
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;

  pair_t                   capture_entry;
  pair_t                   store_entry [STORE_DEPTH];
  pair_t                   next_entry;
  logic [POINTER_BITS-1:0] store_write_pointer;
  logic [POINTER_BITS-1:0] store_read_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    store_empty;
  logic                    store_write;
  logic                    store_read;
  logic                    head_load;
  logic                    queue_pop;
  head_t                   head;
  logic                    head_valid;
  logic [COUNT_BITS-1:0]   queue_count;

  assign capture_entry = {capture_llr, capture_lane, capture_pos};

  // Head and store control
  always_comb begin
    store_empty = (store_count == '0);
    head_load   = !head_valid || queue_pop;
    store_write = capture_valid;
    store_read  = head_load && (!store_empty || capture_valid);
    queue_count = store_count + COUNT_BITS'(head_valid);
  end

  // Each store entry is loaded through its own clock gate.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : gen_entry

    logic  entry_clock;
    pair_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store_write && (store_write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= capture_entry;
    end

    assign store_entry[entry] = stored;

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write_pointer <= '0;
      store_read_pointer  <= '0;
      store_count         <= '0;
    end else begin
      if (store_write) begin
        store_write_pointer <= (store_write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : store_write_pointer + 1'b1;
      end
      if (store_read) begin
        store_read_pointer <= (store_read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : store_read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(store_write) - COUNT_BITS'(store_read);
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= !store_empty || capture_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Word and offset in the bank pair
  // ---------------------------------------------------------------------------

  logic [5:0] pos_word;
  logic [2:0] pos_offset;
  logic [3:0] offset_sum;
  logic       offset_carry;
  head_t      next_head;

  always_comb begin
    next_entry       = store_empty ? capture_entry : store_entry[store_read_pointer];
    pos_word         = 6'(next_entry.pos / 8'd6);
    pos_offset       = 3'(next_entry.pos % 8'd6);
    offset_sum       = {1'b0, pos_offset} + (next_entry.lane ? 4'(BASE_OFFSET_1) : 4'(BASE_OFFSET_0));
    offset_carry     = (offset_sum >= 4'd6);
    next_head.llr    = next_entry.llr;
    next_head.lane   = next_entry.lane;
    next_head.offset = offset_carry ? 3'(offset_sum - 4'd6) : offset_sum[2:0];
    next_head.word   = (next_entry.lane ? 8'(BASE_WORD_1) : 8'(BASE_WORD_0))
                     + {2'd0, pos_word}
                     + {7'd0, offset_carry};
    next_head.close  = (next_head.offset == 3'd0) || ((next_entry.pos % 8'(WINDOW)) == 8'd0);
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= next_head;
    end
  end

  assign request_urgent = !store_empty;

  // Hold when the pairs that can still arrive before the tiles freeze would
  // not fit: the one in the capture register and one for each reserved edge.
  assign queue_near_full = (COUNT_BITS'(capture_valid) + queue_count) > COUNT_BITS'(QUEUE_DEPTH - QUEUE_RESERVE);

  // ---------------------------------------------------------------------------
  // Gathering registers, one per lane
  // ---------------------------------------------------------------------------

  logic        gather_valid  [2];
  logic        gather_closed [2];
  logic        gather_last   [2];
  logic [7:0]  gather_word   [2];
  logic [5:0]  gather_mask   [2];
  logic [59:0] gather_data   [2];
  logic [7:0]  pair_count    [2];
  logic        request_lane;

  // ---------------------------------------------------------------------------
  // Merge decision
  // ---------------------------------------------------------------------------

  // A pair starts a new word when its lane holds none or when the lane's
  // closed word is written at this edge; it waits while the closed word waits.
  logic head_lane;
  logic head_fresh;
  logic same_word;
  logic head_merge;
  logic head_blocks;
  logic head_last;
  logic head_close;

  always_comb begin
    head_lane   = head.lane;
    head_fresh  = !gather_valid[head_lane] || (grant && (request_lane == head_lane));
    same_word   = (gather_word[head_lane] == head.word);
    head_merge  = head_valid && (head_fresh || (!gather_closed[head_lane] && same_word));
    head_blocks = head_valid && !head_fresh && !gather_closed[head_lane] && !same_word;
    head_last   = (pair_count[head_lane] == 8'd255);
    head_close  = head.close || head_last;
    queue_pop   = head_merge;
  end

  // ---------------------------------------------------------------------------
  // Write request, one lane at a time
  // ---------------------------------------------------------------------------

  logic lane_priority;

  always_comb begin
    if (gather_closed[0] && gather_closed[1]) begin
      request_lane = lane_priority;
    end else begin
      request_lane = gather_closed[1];
    end
    request         = gather_closed[0] || gather_closed[1];
    request_parity  = gather_word[request_lane][0];
    request_address = gather_word[request_lane][7:1];
    request_data    = gather_data[request_lane];
    request_mask    = gather_mask[request_lane];
    request_last    = gather_last[request_lane];
    request_slot    = {request_lane, 3'(TILE)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_priority <= 1'b0;
    end else if (grant) begin
      lane_priority <= !request_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Gathering register update
  // ---------------------------------------------------------------------------

  logic lane_granted [2];
  logic lane_merge   [2];
  logic lane_block   [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_granted[lane] = grant && (request_lane == 1'(lane));
      lane_merge[lane]   = head_merge && (head_lane == 1'(lane));
      lane_block[lane]   = head_blocks && (head_lane == 1'(lane));
    end
  end

  // Control
  for (genvar lane = 0; lane < 2; lane++) begin : gen_control

    logic       valid;
    logic       closed;
    logic       last;
    logic [5:0] mask;
    logic [7:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid  <= 1'b0;
        closed <= 1'b0;
        last   <= 1'b0;
        mask   <= 6'd0;
        count  <= 8'd0;
      end else if (lane_merge[lane]) begin
        valid  <= 1'b1;
        closed <= head_close;
        last   <= head_last;
        mask   <= (head_fresh ? 6'd0 : mask) | (6'd1 << head.offset);
        count  <= count + 8'd1;
      end else if (lane_granted[lane]) begin
        valid  <= 1'b0;
        closed <= 1'b0;
        last   <= 1'b0;
      end else if (lane_block[lane]) begin
        closed <= 1'b1;
      end
    end

    assign gather_valid[lane]  = valid;
    assign gather_closed[lane] = closed;
    assign gather_last[lane]   = last;
    assign gather_mask[lane]   = mask;
    assign pair_count[lane]    = count;

  end

  // Word and pair data
  for (genvar lane = 0; lane < 2; lane++) begin : gen_gather

    logic word_clock;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (lane_merge[lane] && head_fresh),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    logic [7:0] word;

    always_ff @(posedge word_clock) begin
      word <= head.word;
    end

    assign gather_word[lane] = word;

    for (genvar position = 0; position < 6; position++) begin : gen_position

      logic pair_clock;

      clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (lane_merge[lane] && (head.offset == 3'(position))),
        .test_enable (scan_en),
        .gated_clk   (pair_clock)
      );

      logic [9:0] pair;

      always_ff @(posedge pair_clock) begin
        pair <= head.llr;
      end

      assign gather_data[lane][10*position +: 10] = pair;

    end

  end

endmodule
