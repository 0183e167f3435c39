// ============================================================================
// llr_reorder_write.sv : bank arbitration and SRAM write select
// ============================================================================

module llr_reorder_write (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  request,
  input  logic [7:0]  request_urgent,
  input  logic [7:0]  request_parity,
  input  logic [6:0]  request_address [8],
  input  logic [59:0] request_data    [8],
  input  logic [5:0]  request_mask    [8],
  input  logic [7:0]  request_last,
  input  logic [3:0]  request_slot    [8],
  output logic [7:0]  grant,

  output logic [5:0]  write_enable,
  output logic [6:0]  write_address [6],
  output logic [63:0] write_data    [6],
  output logic [63:0] write_mask    [6],

  output logic [15:0] complete_set
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  // Tiles p, p+3 and p+6 write bank pair p (banks 2p and 2p+1); pair 2
  // serves tiles 2 and 5 only.
  localparam int MEMBERS = 3;

  function automatic int member_tile(input int bank, input int member);
    member_tile = (bank / 2) + 3 * member;
  endfunction

  // ---------------------------------------------------------------------------
  // Rotating priority
  // ---------------------------------------------------------------------------

  logic [1:0] priority_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_start <= 2'd0;
    end else begin
      priority_start <= (priority_start == 2'd2) ? 2'd0 : priority_start + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration per bank
  // ---------------------------------------------------------------------------

  // Tiles with two or more queued pairs go first, then the others, each group
  // in rotating order.
  logic [MEMBERS-1:0] candidate [6];
  logic [MEMBERS-1:0] winner    [6];
  logic [5:0]         bank_found;
  int                 member;

  always_comb begin
    grant = 8'd0;
    for (int bank = 0; bank < 6; bank++) begin
      for (int index = 0; index < MEMBERS; index++) begin
        if (member_tile(bank, index) < 8) begin
          candidate[bank][index] = request[member_tile(bank, index)]
                                 && (request_parity[member_tile(bank, index)] == 1'(bank % 2));
        end else begin
          candidate[bank][index] = 1'b0;
        end
      end
      winner[bank]     = '0;
      bank_found[bank] = 1'b0;
      for (int urgent = 1; urgent >= 0; urgent--) begin
        for (int step = 0; step < MEMBERS; step++) begin
          member = (int'(priority_start) + step) % MEMBERS;
          if (!bank_found[bank] && candidate[bank][member]
              && ((urgent == 0) || request_urgent[member_tile(bank, member) % 8])) begin
            bank_found[bank]     = 1'b1;
            winner[bank][member] = 1'b1;
          end
        end
      end
      for (int index = 0; index < MEMBERS; index++) begin
        if (winner[bank][index]) begin
          grant[member_tile(bank, index) % 8] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write select
  // ---------------------------------------------------------------------------

  // The granted gathering register drives its bank directly. It is cleared at
  // the edge that writes it, so no write register is needed between them.
  logic [59:0] pair_data [6];
  logic [5:0]  pair_mask [6];

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      write_address[bank] = '0;
      pair_data[bank]     = '0;
      pair_mask[bank]     = '0;
      for (int index = 0; index < MEMBERS; index++) begin
        if ((member_tile(bank, index) < 8) && winner[bank][index]) begin
          write_address[bank] = write_address[bank] | request_address[member_tile(bank, index) % 8];
          pair_data[bank]     = pair_data[bank]     | request_data[member_tile(bank, index) % 8];
          pair_mask[bank]     = pair_mask[bank]     | request_mask[member_tile(bank, index) % 8];
        end
      end
    end
  end

  assign write_enable = bank_found;

  // Each pair's mask bit covers its ten data bits. Bits 63:60 stay unwritten.
  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      write_data[bank] = {4'd0, pair_data[bank]};
      for (int position = 0; position < 6; position++) begin
        write_mask[bank][10*position +: 10] = {10{pair_mask[bank][position]}};
      end
      write_mask[bank][63:60] = 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion of a run
  // ---------------------------------------------------------------------------

  // The flag is set at the edge of the SRAM write; the first read of the slot
  // comes two edges later at the earliest.
  always_comb begin
    complete_set = 16'd0;
    for (int tile = 0; tile < 8; tile++) begin
      if (grant[tile] && request_last[tile]) begin
        complete_set[request_slot[tile]] = 1'b1;
      end
    end
  end

endmodule
