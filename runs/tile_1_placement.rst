Tile run 1: first placement at full size
========================================

This run took ``mxu_tile`` from RTL through synthesis, floorplan, scan swap,
power grid, slice placement, global placement and scan stitching, from a
clean checkout at commit 49219d8 with ``make tile-ci`` on four threads.

Synthesis gave 10,359 cells (9,842 without buffers and ties) for
``COLUMNS`` = 16, against the plan's estimate of 26,000. The architecture's
rule keeps 16 columns, because the macro plan caps the count there, and the
estimate is corrected instead. The outline follows from the scan netlist's
1,572 um2 at 58%, so the tile is 94.6 x 31.3 um rather than the planned
125 x 42 um, still about 3:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement (taps not counted)
     - 10,587
   * - Utilization of the tile core
     - 58.63%
   * - SLVT share
     - 3.9%
   * - Worst setup slack, func, SS, ideal clocks
     - -1.6 ps
   * - Worst hold slack, ideal clocks
     - -5.2 ps
   * - Scan chains
     - 4, of 421, 421, 421 and 420 flops

The worst setup paths are the 32-bit accumulator carry and the 8 x 8
multiplier, within 20 ps of the period. The b_in to b_out feedthrough meets
its 75 ps limit with a few picoseconds to spare. A run of the same scripts
before the last synthesis changes gave +3.9 ps, so the slack moves by a few
picoseconds between netlists.

Not checked in this run: clock tree, routing, hold repair and anything that
needs parasitics. The hold misses are at the row operand inputs, whose
minimum input delay is 0, and are left to the repair after the clock tree.
