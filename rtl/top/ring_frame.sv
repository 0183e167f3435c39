// ============================================================================
// ring_frame.sv : ring frame forwarding, hop count and access
// ============================================================================

module ring_frame (
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,

  output logic       register_write,
  output logic [6:0] register_address,
  output logic [1:0] register_write_data,
  input  logic [7:0] register_read_data
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // The input registers sample during reset as well, so that a frame already
  // running when the reset ends can be recognised and dropped whole.
  logic [7:0] in_data;
  logic       in_line_frame;
  logic       accepted;
  logic       in_frame;

  always_ff @(posedge ring_clk) begin
    in_data       <= ring_in_data;
    in_line_frame <= ring_in_frame;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= ring_in_frame && (accepted || !in_line_frame);
    end
  end

  assign in_frame = in_line_frame && accepted;

  // ---------------------------------------------------------------------------
  // Byte position in the frame
  // ---------------------------------------------------------------------------

  // Position 3 stands for every byte after the data byte.
  logic [1:0] position;
  logic       execute;
  logic       write_access;
  logic [6:0] address;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
    end else if (!in_frame) begin
      position <= 2'd0;
    end else if (position != 2'd3) begin
      position <= position + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      execute      <= 1'b0;
      write_access <= 1'b0;
      address      <= 7'd0;
    end else if (in_frame && (position == 2'd0)) begin
      execute <= (in_data == 8'h00);
    end else if (in_frame && (position == 2'd1)) begin
      write_access <= in_data[7];
      address      <= in_data[6:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Byte rewrite
  // ---------------------------------------------------------------------------

  logic [7:0] out_next;

  always_comb begin
    out_next = in_data;
    if (!in_frame) begin
      out_next = 8'd0;
    end else if (position == 2'd0) begin
      if (in_data == 8'h00) begin
        out_next = 8'h80;
      end else if (!in_data[7]) begin
        out_next = in_data - 8'd1;
      end
    end else if ((position == 2'd2) && execute && !write_access) begin
      out_next = register_read_data;
    end
  end

  assign register_write      = in_frame && (position == 2'd2) && execute && write_access;
  assign register_address    = address;
  assign register_write_data = in_data[1:0];

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_next;
      ring_out_frame <= in_frame;
    end
  end

endmodule
