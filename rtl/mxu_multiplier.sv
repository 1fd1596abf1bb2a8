// Signed 8 x 8 multiplier of the 1.2 GHz grade's product stage.
module mxu_multiplier (
  input  logic signed [7:0]  a,
  input  logic signed [7:0]  b,
  output logic signed [15:0] product
);

  // The operator is left to synthesis, which built it faster and in fewer
  // cells at 0.833 ns than a hand-written radix-4 Booth tree with a
  // Kogge-Stone adder.
  assign product = a * b;

endmodule
