// One bit of the metal revision, taken from a tie-high or a tie-low cell.
module mxu_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // TIE CELLS
  // Both cells are placed side by side and the unused one is left open, so
  // that the bit is flipped by moving its output net to the other cell on
  // the metal layers alone.
  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  // SELECT
  if (VALUE) begin : g_high
    assign value = high;
  end else begin : g_low
    assign value = low;
  end

endmodule
