// ============================================================================
// opgen.sv : operand update queue, derivation and broadcast
// ============================================================================

module opgen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        opd_valid,
  input  logic [31:0] opd_data,
  input  logic [7:0]  opd_tag,

  input  logic        step_en,

  input  logic        cut_valid,
  input  logic [8:0]  cut_segment,
  input  logic        stream_start,
  input  logic [8:0]  stream_first_segment,
  input  logic [8:0]  next_segment,
  input  logic        issue,
  output logic        operand_ready,

  output logic [99:0] op_data,

  output logic        opd_late,
  output logic        opd_full,
  input  logic        clear_late,
  input  logic        clear_full
);

  localparam int DEPTH = 12;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        port_valid;
  logic [31:0] port_data;
  logic [7:0]  port_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= opd_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= opd_data;
    port_tag  <= opd_tag;
  end

  // The feeder reports a cut-off one edge after its port register takes the
  // beat, so the update waits one more edge to meet it in the same cycle.
  logic        update_valid;
  logic [31:0] update_data;
  logic [7:0]  update_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_data <= port_data;
    update_tag  <= port_tag;
  end

  // --------------------------------------------------------------------------
  // Cut-off tracking
  // --------------------------------------------------------------------------

  logic [8:0] cut_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_last <= 9'h1ff;
    end else if (cut_valid) begin
      cut_last <= cut_segment;
    end else if (stream_start) begin
      cut_last <= stream_first_segment - 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Tag resolution
  // --------------------------------------------------------------------------

  logic [7:0] tag_distance;
  logic       on_time;
  logic [8:0] update_target;

  assign tag_distance  = update_tag - cut_last[7:0];
  assign on_time       = (tag_distance != 8'd0) && !tag_distance[7];
  assign update_target = on_time ? (cut_last + {1'b0, tag_distance}) : (cut_last + 9'd1);

  // --------------------------------------------------------------------------
  // Update queue
  // --------------------------------------------------------------------------

  logic [8:0]  entry_target [DEPTH];
  logic [31:0] entry_data   [DEPTH];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic [3:0]  count;
  logic        queue_full;
  logic        insert;
  logic        pop;
  logic [8:0]  head_target;
  logic [31:0] head_data;
  logic [8:0]  head_lag;
  logic        head_applies;
  logic        head_before;
  logic        head_applies_held;
  logic        head_before_held;

  assign queue_full   = (count == 4'(DEPTH));
  assign insert       = update_valid && !queue_full;
  assign head_target  = entry_target[head];
  assign head_data    = entry_data[head];
  assign head_lag     = next_segment - head_target;
  assign head_applies = (count != 4'd0) && !head_lag[8];
  assign head_before  = head_applies && (head_lag != 9'd0);
  assign pop          = issue && step_en && head_applies_held;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [8:0]  target_register;
    logic [31:0] data_register;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert && (tail == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      target_register <= update_target;
      data_register   <= update_data;
    end

    assign entry_target[i] = target_register;
    assign entry_data[i]   = data_register;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 4'd0;
      tail  <= 4'd0;
      count <= 4'd0;
    end else begin
      if (pop) begin
        head <= (head == 4'(DEPTH - 1)) ? 4'd0 : head + 4'd1;
      end
      if (insert) begin
        tail <= (tail == 4'(DEPTH - 1)) ? 4'd0 : tail + 4'd1;
      end
      count <= count + {3'd0, insert} - {3'd0, pop};
    end
  end

  // The pop and the broadcast clock gate take the head test from registers,
  // one cycle old. That is exact at every issue edge: next_segment and the
  // head last changed at a run start or skip at least two cycles before, and
  // an update inserted into an empty queue is aimed after the last cut-off,
  // which is at or after next_segment once that run may issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_applies_held <= 1'b0;
      head_before_held  <= 1'b0;
    end else begin
      head_applies_held <= head_applies;
      head_before_held  <= head_before;
    end
  end

  // --------------------------------------------------------------------------
  // Status bits
  // --------------------------------------------------------------------------

  // A new event wins over a clear in the same cycle, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opd_late <= 1'b0;
      opd_full <= 1'b0;
    end else begin
      if ((insert && !on_time) || (pop && head_before_held)) begin
        opd_late <= 1'b1;
      end else if (clear_late) begin
        opd_late <= 1'b0;
      end
      if (update_valid && queue_full) begin
        opd_full <= 1'b1;
      end else if (clear_full) begin
        opd_full <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Derivation sequence
  // --------------------------------------------------------------------------

  // Steps 1 and 2 form P0 and P1, steps 5 to 12 find the smallest constant,
  // and steps 13 to 20 recompute each constant relative to it. Each step
  // passes the operand, partial product and rounding registers before its
  // result, and steps 3 and 4 wait for P1.
  localparam logic [4:0] STEP_P0     = 5'd1;
  localparam logic [4:0] STEP_P1     = 5'd2;
  localparam logic [4:0] STEP_SEARCH = 5'd5;
  localparam logic [4:0] STEP_WRITE  = 5'd13;
  localparam logic [4:0] STEP_LAST   = 5'd20;

  logic       staged;
  logic [4:0] derive_step;
  logic [4:0] factor_step;
  logic [4:0] product_step;
  logic [4:0] rounded_step;
  logic       derive_start;

  assign derive_start = (count != 4'd0) && !staged && !pop && (derive_step == 5'd0)
                        && (factor_step == 5'd0) && (product_step == 5'd0)
                        && (rounded_step == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derive_step  <= 5'd0;
      factor_step  <= 5'd0;
      product_step <= 5'd0;
      rounded_step <= 5'd0;
      staged       <= 1'b0;
    end else begin
      if (derive_start) begin
        derive_step <= STEP_P0;
      end else if (derive_step == STEP_LAST) begin
        derive_step <= 5'd0;
      end else if (derive_step != 5'd0) begin
        derive_step <= derive_step + 5'd1;
      end
      factor_step  <= derive_step;
      product_step <= factor_step;
      rounded_step <= product_step;
      if (pop) begin
        staged <= 1'b0;
      end else if (rounded_step == STEP_LAST) begin
        staged <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update fields
  // --------------------------------------------------------------------------

  // The head entry stays in place until it is applied, so a copy taken at
  // the start holds for the whole derivation. The copy keeps the head select
  // out of the multiplier operand paths.
  logic [31:0]        working_data;
  logic               working_clock;
  logic signed [7:0]  h0;
  logic signed [7:0]  h1;
  logic        [7:0]  scale;
  logic        [7:0]  shaping;

  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (derive_start),
    .test_enable (scan_en),
    .gated_clk   (working_clock)
  );

  always_ff @(posedge working_clock) begin
    working_data <= head_data;
  end

  assign h0      = working_data[7:0];
  assign h1      = working_data[15:8];
  assign scale   = working_data[23:16];
  assign shaping = working_data[31:24];

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  logic signed [10:0] h0_triple;
  logic signed [10:0] h1_triple;
  logic signed [15:0] p0;
  logic signed [15:0] p1;
  logic signed [18:0] p0_triple;
  logic signed [18:0] p1_triple;
  logic               select_p0;
  logic               select_p1;
  logic [2:0]         branch;

  always_ff @(posedge clk) begin
    if (derive_step == STEP_P0) begin
      h0_triple <= 11'(h0) + 11'(h0) + 11'(h0);
      h1_triple <= 11'(h1) + 11'(h1) + 11'(h1);
    end
  end

  // Step decode for the next step, so the operand select starts from flops
  always_ff @(posedge clk) begin
    select_p0 <= (derive_step == 5'd0);
    select_p1 <= (derive_step == STEP_P0);
    branch    <= derive_step[2:0] - 3'd4;
  end

  logic               tap_negative;
  logic signed [10:0] h0_term;
  logic signed [10:0] h1_term;
  logic signed [18:0] p0_term;
  logic signed [18:0] p1_term;
  logic signed [10:0] factor_x;
  logic signed [18:0] factor_y;

  // v = +1 or +3
  assign h0_term = branch[0] ? h0_triple : 11'(h0);
  assign p0_term = branch[0] ? p0_triple : 19'(p0);

  // |u| = 3 for u = -3 or +3, u < 0 for u = -3 or -1
  assign h1_term      = (branch[2] == branch[1]) ? h1_triple : 11'(h1);
  assign p1_term      = (branch[2] == branch[1]) ? p1_triple : 19'(p1);
  assign tap_negative = !branch[2];

  always_comb begin
    if (select_p0) begin
      factor_x = 11'(h0);
      factor_y = {11'd0, scale};
    end else if (select_p1) begin
      factor_x = 11'(h1);
      factor_y = {11'd0, scale};
    end else if (tap_negative) begin
      factor_x = h0_term - h1_term;
      factor_y = p0_term - p1_term;
    end else begin
      factor_x = h0_term + h1_term;
      factor_y = p0_term + p1_term;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier
  // --------------------------------------------------------------------------

  // The product is kept as two partial products over the low ten and the
  // high nine bits of factor_y. The whole 11 x 19 product did not fit one
  // cycle at placement, and its final sum joins the rounding adder instead.
  logic signed [10:0] factor_x_q;
  logic signed [18:0] factor_y_q;
  logic signed [10:0] factor_y_low;
  logic signed [8:0]  factor_y_high;
  logic signed [20:0] partial_low;
  logic signed [19:0] partial_high;
  logic signed [30:0] product;
  logic signed [15:0] product_low;

  always_ff @(posedge clk) begin
    factor_x_q <= factor_x;
    factor_y_q <= factor_y;
  end

  assign factor_y_low  = {1'b0, factor_y_q[9:0]};
  assign factor_y_high = factor_y_q[18:10];

  always_ff @(posedge clk) begin
    partial_low  <= factor_x_q * factor_y_low;
    partial_high <= factor_x_q * factor_y_high;
  end

  assign product     = (31'(partial_high) <<< 10) + 31'(partial_low);
  assign product_low = 16'({partial_high[5:0], 10'd0}) + 16'(partial_low);

  // P0 and P1 fit 16 bits, so only the low half of the sum is formed here
  always_ff @(posedge clk) begin
    if (product_step == STEP_P0) begin
      p0        <= product_low;
      p0_triple <= 19'(product_low) + 19'(product_low) + 19'(product_low);
    end
    if (product_step == STEP_P1) begin
      p1        <= product_low;
      p1_triple <= 19'(product_low) + 19'(product_low) + 19'(product_low);
    end
  end

  // --------------------------------------------------------------------------
  // Constant rounding
  // --------------------------------------------------------------------------

  logic        product_nine;
  logic [22:0] prior_term;
  logic [30:0] full_constant;
  logic [15:0] rounded_constant;

  // Branch j = step - 5 has v = +3 for odd j, which falls on even steps
  assign product_nine = !product_step[0];

  // 512 * lambda * v * v, with v * v = 1 or 9
  assign prior_term = product_nine ? ({6'd0, shaping, 9'd0} + {3'd0, shaping, 12'd0})
                                   : {6'd0, shaping, 9'd0};

  assign full_constant    = 31'(product) + {8'd0, prior_term} + 31'd4096;
  assign rounded_constant = 16'(full_constant >> 13);

  logic [15:0] rounded;

  always_ff @(posedge clk) begin
    rounded <= rounded_constant;
  end

  // --------------------------------------------------------------------------
  // Constant search
  // --------------------------------------------------------------------------

  logic [2:0]         rounded_branch;
  logic [15:0]        smallest_constant;
  logic [15:0]        relative_constant;
  logic [9:0]         clipped_constant;
  logic signed [16:0] tap_sum;
  logic [9:0]         scaled_tap;

  assign rounded_branch    = rounded_step[2:0] - 3'd5;
  assign relative_constant = rounded - smallest_constant;
  assign clipped_constant  = (relative_constant > 16'd1023) ? 10'd1023 : relative_constant[9:0];

  // P0 and P1 fit 16 bits, so the tap rounding reads the product copies
  assign tap_sum    = ((rounded_step == STEP_P0) ? 17'(p0) : 17'(p1)) + 17'sd32;
  assign scaled_tap = 10'(tap_sum >>> 6);

  always_ff @(posedge clk) begin
    if (rounded_step == STEP_SEARCH) begin
      smallest_constant <= rounded;
    end else if ((rounded_step > STEP_SEARCH) && (rounded_step < STEP_WRITE)
                 && (rounded < smallest_constant)) begin
      smallest_constant <= rounded;
    end
  end

  // --------------------------------------------------------------------------
  // Staging register
  // --------------------------------------------------------------------------

  logic [99:0] staging;
  logic        staging_enable;
  logic        staging_clock;
  logic [3:0]  staging_field;

  assign staging_enable = (rounded_step == STEP_P0) || (rounded_step == STEP_P1)
                          || (rounded_step >= STEP_WRITE);

  // Field 0 is a0, field 1 is a1, fields 2 to 9 are k(u, v) for j = 0 to 7
  always_comb begin
    if (rounded_step == STEP_P0) begin
      staging_field = 4'd0;
    end else if (rounded_step == STEP_P1) begin
      staging_field = 4'd1;
    end else begin
      staging_field = 4'd2 + {1'b0, rounded_branch};
    end
  end

  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_enable),
    .test_enable (scan_en),
    .gated_clk   (staging_clock)
  );

  for (genvar f = 0; f < 10; f++) begin : g_staging
    always_ff @(posedge staging_clock) begin
      if (staging_field == 4'(f)) begin
        staging[10*f +: 10] <= (f < 2) ? scaled_tap : clipped_constant;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------

  // Loads only at a run-start edge with step_en = 1, so a stalled start
  // always pairs with the set that was current at its issue.
  logic broadcast_clock;

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (!rst_n || pop),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    if (!rst_n) begin
      op_data <= 100'd0;
    end else begin
      op_data <= staging;
    end
  end

  // --------------------------------------------------------------------------
  // Operand ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_ready <= 1'b0;
    end else begin
      operand_ready <= !(issue && step_en) && (!head_applies || staged);
    end
  end

endmodule
