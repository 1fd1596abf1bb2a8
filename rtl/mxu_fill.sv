// One register stage of the pass-through fill bus.
module mxu_fill (
  input  logic         clk,
  input  logic [287:0] fill_d,
  output logic [287:0] fill_q
);

  // No reset: the bus carries data through both resets
  always_ff @(posedge clk) begin
    fill_q <= fill_d;
  end

endmodule
