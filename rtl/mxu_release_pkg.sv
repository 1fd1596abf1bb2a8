// Release constants shared by the RTL, the testbench and the model.
package mxu_release_pkg;

  // Metal revision read in ID[15:8]. A metal-only fix rewires the tie cells
  // of u_regs.g_revision and must raise this value with them, so that the
  // RTL and the layout read the same ID.
  localparam logic [7:0] METAL_REVISION = 8'h00;

endpackage
