// ============================================================================
// feeder_arbiter.sv : three sample-buffer reads a cycle, one per bank
// ============================================================================

module feeder_arbiter #(
  parameter int STREAMS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STREAMS-1:0]   request,
  input  logic [2*STREAMS-1:0] class_code,
  input  logic [3*STREAMS-1:0] bank,
  output logic [STREAMS-1:0]   granted,
  output logic [2:0]           grant_valid,
  output logic [14:0]          grant_stream,
  output logic [8:0]           grant_bank
);

  localparam int BANKS = 6;
  localparam int BUSES = 3;

  // --------------------------------------------------------------------------
  // Winner of each bank
  // --------------------------------------------------------------------------

  // Lower classes come first, then index order inside a class. A stream
  // passed over moves to a lower class as its queue drains.
  logic [STREAMS-1:0] bank_winner  [BANKS];
  logic [1:0]         winner_class [BANKS];
  logic [BANKS-1:0]   winner_valid;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [STREAMS-1:0] candidate;
    logic [STREAMS-1:0] candidate_first;
    logic [STREAMS-1:0] candidate_second;
    logic [STREAMS-1:0] chosen;

    for (genvar r = 0; r < STREAMS; r++) begin : g_candidate
      assign candidate[r]        = request[r] && !granted[r] && (bank[3*r +: 3] == 3'(b));
      assign candidate_first[r]  = candidate[r] && (class_code[2*r +: 2] == 2'd0);
      assign candidate_second[r] = candidate[r] && (class_code[2*r +: 2] == 2'd1);
    end

    always_comb begin
      if (|candidate_first) begin
        chosen          = candidate_first;
        winner_class[b] = 2'd0;
      end else if (|candidate_second) begin
        chosen          = candidate_second;
        winner_class[b] = 2'd1;
      end else begin
        chosen          = candidate;
        winner_class[b] = 2'd2;
      end
    end

    always_comb begin
      bank_winner[b] = '0;
      for (int r = STREAMS - 1; r >= 0; r--) begin
        if (chosen[r]) begin
          bank_winner[b] = STREAMS'(1) << r;
        end
      end
    end

    assign winner_valid[b] = |candidate;
  end

  // --------------------------------------------------------------------------
  // Bus assignment
  // --------------------------------------------------------------------------

  // Banks with the lowest winning class go first; the start of the bank order
  // turns every cycle so that no bank is always last.
  logic [2:0] rotation;
  logic [4:0] order_key [BANKS];
  logic [2:0] rank      [BANKS];
  logic [BANKS-1:0] selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 3'd0;
    end else begin
      rotation <= (rotation == 3'd5) ? 3'd0 : rotation + 3'd1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_key
    logic [2:0] position;

    assign position     = (3'(b) >= rotation) ? 3'(b) - rotation : 3'(b) + 3'd6 - rotation;
    assign order_key[b] = {winner_class[b], position};
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rank[b] = 3'd0;
      for (int other = 0; other < BANKS; other++) begin
        if ((other != b) && winner_valid[other] && (order_key[other] < order_key[b])) begin
          rank[b] = rank[b] + 3'd1;
        end
      end
      selected[b] = winner_valid[b] && (rank[b] < 3'(BUSES));
    end
  end

  // --------------------------------------------------------------------------
  // Grants
  // --------------------------------------------------------------------------

  logic [BUSES-1:0] bank_bus     [BANKS];
  logic [4:0]       winner_index [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_bus
    for (genvar k = 0; k < BUSES; k++) begin : g_bus
      assign bank_bus[b][k] = selected[b] && (rank[b] == 3'(k));
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      winner_index[b] = '0;
      for (int r = 0; r < STREAMS; r++) begin
        if (bank_winner[b][r]) begin
          winner_index[b] = winner_index[b] | 5'(r);
        end
      end
    end
  end

  // The grant leaves from a register. A stream still shows its request in
  // the cycle after its grant, so that request is masked above.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      for (int r = 0; r < STREAMS; r++) begin
        granted[r] <= 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (selected[b] && bank_winner[b][r]) begin
            granted[r] <= 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Grant registers
  // --------------------------------------------------------------------------

  logic [2:0]  next_valid;
  logic [14:0] next_stream;
  logic [8:0]  next_bank;

  always_comb begin
    next_valid  = '0;
    next_stream = '0;
    next_bank   = '0;
    for (int k = 0; k < BUSES; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_bus[b][k]) begin
          next_valid[k]         = 1'b1;
          next_bank[3*k +: 3]   = next_bank[3*k +: 3] | 3'(b);
          next_stream[5*k +: 5] = next_stream[5*k +: 5] | winner_index[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 3'd0;
    end else begin
      grant_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_stream <= next_stream;
    grant_bank   <= next_bank;
  end

endmodule
