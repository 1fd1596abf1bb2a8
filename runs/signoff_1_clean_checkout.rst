Sign-off run 1: make signoff from a clean checkout
==================================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
9836c5b with an empty build folder and six threads. It rebuilt the tile and
the top from the RTL to GDS, ran the sign-off command on the tile and then
on the top, and ran the project's own checks of the final layouts. It took
14 minutes 42 seconds and ended ``signoff: 8 passed, 2 failed``.

The tile failed on one item::

    FAIL  ir           1 of 2 items passed, 324 s
            fail drop/VDD: 0.52629 % (at most 0.5), 3.68 mV at port_buffer771 (1.404, 29.43)

The earlier passing run of the tile (tile run 4) had read 0.468% on a
netlist that synthesis had built with the top's script, which the make
include then passed to both levels by mistake. With the tile's own script
the clean checkout gave 10,359 cells instead of 10,431, and a drop that
its thin margin no longer covered. The worst spot is the north-west corner,
where the port buffers stand farthest from the M5 straps that feed the M6
pins. The top's failures were its listed open items, and ``levels`` failed
because the tile's run had failed.

The tile's M5 straps were then widened from 0.12 um to 0.216 um, the next
legal width. A trial of the tile flow with that change gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 at 0.12 um
     - M5 at 0.216 um
   * - Static drop, VDD
     - 0.526%
     - 0.300%
   * - Static drop, VSS
     - within limit
     - 0.212%
   * - Routing check
     - pass
     - pass

The own checks of this run all passed: 1,536 of 1,536 slice registers on
their sites, 516 pin pairs 0.000 um apart in the DEF and the LEF, the plan
check, SLVT shares of 11.0% (tile) and 8.3% (top), flat timing in both
modes at SS and FF (worst setup +15.6 ps, worst hold +10.9 ps), and the scan
shift and four-state reset checks on the final netlists.
