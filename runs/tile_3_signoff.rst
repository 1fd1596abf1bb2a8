Tile run 3: first sign-off of the routed tile
=============================================

The tile was taken from the placed database through the clock tree, routing,
fill and streaming to GDS, and signed off in three whole runs. Every layout,
timing and deck check passed from the first run on. The runs differed only
in the checks that build the top's bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, func and shift, SS
     - +29.0 ps (func), +33.7 ps (shift)
   * - Hold slack, func and shift, FF
     - +10.2 ps
   * - Clock latency, mean at SS / TT / FF
     - 126.5 / 92.8 / 74.9 ps
   * - Clock skew, register clock pins
     - 5.5 ps
   * - Port registers from the mean arrival
     - 2.7 ps (limit 50 ps)
   * - Clock pin slew at TT
     - 23.2 ps (limit 60 ps)
   * - Router violations, DRC rules beyond stock
     - 0, 0
   * - Cell area, utilization
     - 1698.1 um2, 62.8 %

Cause and fix
-------------

The first run stopped every check that builds the bench::

    ERROR bench        0 of 1 items passed, 25 s
            error run: the bench does not build: %Error-MODMISSING:
            rtl/mxu_sram_256x32.sv:12:3: Cannot find file containing module:
            'fakeram7_256x32' (a macro needs its [[macro]] entry ...)

The tile is tested where it stands, in the top's bench, and that bench holds
the SRAM wrappers. The tile's configuration now names both SRAM macros. In
the next run the bench (15 items), coverage and mutants passed.

What still fails
----------------

These three checks fail for reasons outside the tile's layout and remain
open:

- gatesim, 24 of 24 items: in every seed, the assertion
  ``a_flight_from_accept`` of the register bridge fires at the first
  ``reg_clk`` edge (1000 ps), before any tile activity, in runs from the
  synthesized and the final tile netlist alike. The assertion takes a random
  start state of ``in_flight_q`` for a rising edge.
- power and ir: the workload fails on the final netlist with ``scan_out is
  01111 in functional operation``. The stitched chains drive ``scan_out``
  in functional operation, which the interface note allows and the bench
  still rejects. The static IR drop of the tile is therefore unmeasured.

The third run wrote the record (``runs/signoff.csv``). Its verdict was
SIGNOFF FAIL on gatesim, power and ir, with 23 checks passed.
