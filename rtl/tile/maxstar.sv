// ============================================================================
// maxstar.sv : Jacobian maximum with eight-entry correction table
// ============================================================================

module maxstar #(
  parameter int WIDTH = 9
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] larger,
  output logic [1:0]       correction
);

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // The difference wraps at WIDTH bits, which is exact while |first - second|
  // stays below 2^(WIDTH-1).
  logic [WIDTH-1:0] difference;
  logic             second_larger;

  assign difference    = first - second;
  assign second_larger = difference[WIDTH-1];
  assign larger        = second_larger ? second : first;

  // --------------------------------------------------------------------------
  // Correction table
  // --------------------------------------------------------------------------

  // The caller adds the correction to the larger input, so that a pipeline
  // register can sit between the compare and the sum.
  logic       upper_zero;
  logic       upper_one;
  logic       within_table;
  logic [2:0] magnitude;

  assign upper_zero   = ~|difference[WIDTH-1:3];
  assign upper_one    = &difference[WIDTH-1:3];
  assign within_table = upper_zero | (upper_one & |difference[2:0]);
  assign magnitude    = second_larger ? 3'(-difference[2:0]) : difference[2:0];

  assign correction = !within_table       ? 2'd0 :
                      (magnitude == 3'd0) ? 2'd3 :
                      magnitude[2]        ? 2'd1 :
                                            2'd2;

endmodule
