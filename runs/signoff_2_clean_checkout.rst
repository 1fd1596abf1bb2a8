Sign-off run 2: make signoff from a clean checkout
==================================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` again on a fresh clone of
commit a38d2de, which widens the tile's M5 straps after sign-off run 1, with
an empty build folder and six threads. It took 11 minutes 37 seconds and
ended ``signoff: 10 passed, 0 failed``: every step ran, the tile passed, and
the top's verdict was OPEN, with all its failures on the list of open
items. The figures of both levels are the ones now in ``runs/signoff.csv``.

::

    SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN mxu_top (not signed off): 24 passed; open: equiv, rtl, ir, drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxu_tile``
     - ``mxu_top``
   * - Worst setup slack, SS
     - +20.8 ps
     - +51.9 ps
   * - Worst hold slack, FF
     - +9.7 ps
     - +11.6 ps
   * - Static IR drop, worst rail
     - 0.300% (limit 0.5%)
     - 4.13% (limit 2.5%), open
   * - Power at the workload, TT
     - 7.01 mW
     - 109.7 mW with the tiles
   * - Placed cells
     - 11,527
     - 16,102, and 87,723 at all levels
   * - Synthesized cells
     - 10,359
     - 8,989
   * - Router violations
     - 0
     - 0
   * - DRC markers beyond a stock block's
     - 0
     - 105 (V6 spacing), open

The open items of the top are the static drop on both rails, 105 V6
spacing markers in the supply via stacks, four fill runs over the 320 ps
slew limit, and the comparison of the four rewired scan inputs of
``u_tile_0``, which the sign-off command cannot take as inserted scan. Top
run 5 records the grid trials that the next work starts from.

The project's own checks of the final layouts all passed:

- 1,536 of 1,536 slice registers on their scripted sites, and 516 pin pairs
  0.000 um apart in the routed DEF and in the LEF.
- The top's plan check, with 51.86% of the core outside the stack and
  channels of 5.08 um.
- SLVT shares of 10.9% (tile) and 7.7% (top).
- Flat timing of the whole hierarchy on the flow's parasitics::

    PASS  flat timing func SS  setup 11.1 ps  hold 33.3 ps  TNS 0.0 ps
    PASS  flat timing func FF  setup 255.0 ps  hold 12.0 ps  TNS 0.0 ps
    PASS  flat timing shift SS  setup 53.0 ps  hold 33.3 ps  TNS 0.0 ps
    PASS  flat timing shift FF  setup 266.0 ps  hold 12.0 ps  TNS 0.0 ps

- The scan shift simulation through every chain of both final netlists and
  the four-state reset check of the final top.

Every figure that rests on the SRAM macros rests on their typical-only
view, so it is an estimate. The flat timing uses the flow's own extraction,
not the sign-off command's.
