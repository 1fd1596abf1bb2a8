Top run 1: first placement at full size
=======================================

This run took ``mxu_top`` through synthesis, floorplan, scan swap, power
grid, global placement and scan stitching at commit 49219d8 with
``make top-ci`` on four threads. The tile is a black box with timing views
and an abstract written from the tile's placed database, so every figure
that crosses a tile is a placement-stage estimate, and every figure that
rests on the SRAM macros rests on their typical-only view.

The floorplan follows from the tile's real size. The stack of eight
94.6 x 31.6 um tiles with 5.08 um channels is 288.3 um tall, and the macro
row of six 256x128 macros and the stacked index pair is 119.7 um wide,
which sets the core width. The core outside the stack holds the macros and
the top's own 1,856 um2 of cells at 51.87%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 121.878 x 406.890 um
   * - Cells after placement (taps not counted)
     - 10,691
   * - Utilization by the specification's definition, scan netlist
     - 51.87%
   * - SLVT share
     - 8.0%
   * - Worst setup slack, func, SS, ideal clocks
     - +48.6 ps
   * - B broadcast to ``u_tile_7``
     - +248.0 ps
   * - Worst setup slack, shift
     - +37.6 ps
   * - Worst hold slack, ideal clocks
     - -5.5 ps
   * - Scan chains
     - 973, 972, 972, 972 top flops on the clk chains, 109 on the reg_clk chain

An earlier development run with the drain unit spread over the whole east
column missed by 1,716 ps on the path from the tiles' drain words into the
beat assembly. Holding ``u_drain`` to the north 53 um of the east column
closed it. A synthesis that took the default clock-tree credit on port
paths showed the port paths met and then missed them by up to 245 ps at
placement, so synthesis now gets no such credit and aims at 95% of the
period.

Not checked in this run: clock trees, routing of the 2.4 to 3.1 um channels
between the paired macro pin edges, hold repair at the macro inputs, the
supply mesh's vias and IR drop.

.. image:: mxu_top_place.png
