// ============================================================================
// carry_save.sv : three-to-two carry-save adder row
// ============================================================================

module carry_save #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The carry row is shifted up by one bit, and the top carry is dropped
  // because every sum in the tile is taken modulo 2^WIDTH.
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0] majority;
  // verilator lint_on UNUSEDSIGNAL

  assign sum      = first ^ second ^ third;
  assign majority = (first & second) | (first & third) | (second & third);
  assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
