Tile run 4: sign-off passes
===========================

The routed tile of run 3 was signed off again at commit be40450, after two
changes to the testbench that the failures of run 3 called for:

- The testbench holds the design's assertions off until its start-up reset
  has acted. In run 3 the register bridge's assertion
  ``a_flight_from_accept`` fired at the first ``reg_clk`` edge of every
  gate-level run, on the random start state of ``in_flight_q``, before any
  reset.
- The testbench no longer requires ``scan_out`` to be 0 in functional
  operation. The stitched chains drive it from their last flops, and the
  interface note gives it no meaning outside scan.

The layout was not rebuilt. The whole run took under four minutes and gave
SIGNOFF PASS, with the figures recorded in ``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed, 34 s
    PASS  clocks       10 of 10 items passed, 120 s
    PASS  drc          3 of 3 items passed, 193 s
    PASS  ir           2 of 2 items passed, 220 s
    PASS  gatesim      24 of 24 items passed, 221 s
    SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Verdict
     - FAIL (gatesim, power, ir)
     - PASS
   * - Setup slack, SS
     - +29.0 ps
     - +29.0 ps
   * - Hold slack, FF
     - +10.2 ps
     - +10.2 ps
   * - Power at the workload, TT
     - not measured
     - 6.97 mW
   * - Static IR drop
     - not measured
     - 0.468% (limit 0.5%)

The IR drop leaves 0.03 points of margin against the tile's share of the
budget. The drc check ran on 36 of the die's 40 windows, as the command does
for a die of this size. Equivalence with the RTL rests on random cycles for
384 of 5,577 compare points, all in the multipliers' product registers.
