// Release constants shared by the RTL, the testbench and the model.
package mxu_release_pkg;

  // Layout revision read in ID[15:8]: bits 7:4 are the base-layer revision
  // and bits 3:0 the metal revision. A metal-only fix rewires the tie cells
  // of u_regs.g_revision and raises the metal nibble with them; a new base
  // layout raises the base nibble and clears the metal one, so that the RTL
  // and the layout read the same ID. Base-layer revisions are numbered
  // across both speed grades. The name is the one the testbench imports.
  //
  // In the 1.0 GHz grade, release 1.0 and 1.1 read 8'h00, release 1.2 (metal
  // fix) 8'h01 and release 1.3 (base layout 1) 8'h10. The 1.2 GHz grade's
  // first layout is base layout 2 and reads 8'h20. Release 1.5's power
  // recovery lays both grades anew: base layout 3 at 1.0 GHz (8'h30) and
  // base layout 4 in the 1.2 GHz grade (8'h40).
`ifdef MXU_GRADE_1G2
  localparam logic [7:0] METAL_REVISION = 8'h40;
`else
  localparam logic [7:0] METAL_REVISION = 8'h30;
`endif

endpackage
