Tile run 5: repair at routing and leakage recovery
==================================================

Release 1.1 raised the tile's leakage at SS from 0.102 to 0.141 mW and its
power at the workload from 7.01 to 7.34 mW, and its scan enable took 170
buffers against 129. This run finds the causes, changes the routing stage
and adds a leakage recovery stage. The RTL and the placement are those of
release 1.1, so everything up to the clock tree is unchanged.

Repair at routing
-----------------

The routing stage's setup repair (10 ps margin on global routes) started
from 11 ends inside its margin, all of them B feedthroughs::

        0 |  ... |    8.787 |       -4.4 |     11 | b_out[4]
    final |  ... |    8.787 |        0.0 |      0 | b_out[4]
    [INFO RSZ-9940] A near miss is worth more: slack beyond -setup_margin -0.12 % of
    the period before, +0.02 % now, for +2.14 % of area, at up to 81 % of area for 1 % of period.

A feedthrough is one SLVT buffer from ``b_in`` to ``b_out``. Its slack is
set by the clock latency at the register that the port budgets count from,
which no repair of the data path moves, and the layout timer reads it
24.3 ps below sign-off (+14.7 against +38.9 ps on ``b_out[4]``). At 8.8 ps
the ends counted as a near miss of 0.12% of the period, and the repair's
closing of near misses bought 1.4 ps there with 512 ``rebuffer`` buffers
(2.1% of the area). In release 1.0 the same ends stood at 4.7 ps, too far
for that price, and the closing added nothing.

The extra SLVT cells did not come from this repair. Counted on the
databases of both releases, the routing stage lowered the SLVT count in
both (1,308 to 1,262 in 1.0, 1,598 to 1,393 in 1.1). The 131 more came in
before it, at placement (411 against 806) and in the clock tree stage's
repair (1,308 against 1,598).

The setup repair at routing now leaves out the closing of near misses
(``-skip_last_gasp``). On the same clock tree it ends at 11,794 cells and
118 ``rebuffer`` buffers (12,306 and 630 before). It still resizes 620 cells
with no change at the worst end.

Leakage recovery
----------------

The new stage ``7_leakage`` (``make tile-leakage-recovery``) swaps cells to
a higher threshold voltage on the database of the ECO stage, with the
margins that the specification derives (Closure, Leakage recovery)::

    Worst slack (ps)              before     after
    func SS setup                   13.4       1.2
    func FF hold                     2.7       5.7
    slew violations                    0         0
    leakage at SS (mW)            0.1406    0.0671
    2395 swaps on 1879 of 4023 candidate cells (653 SL to L, 1742 L to R)

The worst ends in the stage's timer are the ``b_out`` ports, whose
feedthrough buffers went from SLVT to RVT (103.8 and 16.5 nW saved each at
SS). The 512 feedthrough buffers held 0.063 mW of the 0.141 mW, and without
them the recovery reached 0.121 mW with a per-cell check and 0.131 mW with
batches. The clock tree's 88 SLVT buffers (0.0135 mW) keep their flavour.

Scan enable
-----------

The clusters act through the global placement alone. On the placement with
spares, the placement's repair gives 170 buffers with the clusters' nets
and cells free of dont_touch and with the clusters deleted. On the
placement without spares it gives 129, and 153 once the 159 flops and clock
gates that the placer moves stand where they stood with spares. Most of the
difference is buffers that each drive one slice register (83 against 103).
No place of the clusters mends that, so they stay 3 um east of the group
lines, and the tree keeps 170 buffers.

Figures
-------

Release 1.0 and 1.1 are the builds of commits 2a9d7b5 and e901eb5 (main
before this run, which gives release 1.1's tile). Sign-off figures come
from ``signoff run signoff/mxu_tile.toml --only slack,electrical,power,ir``
(release 1.0's power with ``--only power`` on its build), leakage from
``make leakage``'s tile reports, cells and utilization after routing from
``reports/7_route.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - This run
   * - Placed cells (taps and fillers not counted)
     - 11,527
     - 12,306 (240 spares)
     - 11,794 (240 spares)
   * - Utilization after routing
     - 62.55%
     - 66.13%
     - 64.75%
   * - Setup SS, sign-off
     - +20.8 ps, ``g_column[14]`` ``product1_q[2]`` to ``acc_q[31]``
     - +24.7 ps, ``g_column[15]`` ``product1_q[2]`` to ``acc_q[31]``
     - +25.3 ps, ``b_in[187]`` to ``b_out[187]``
   * - Hold FF, sign-off
     - +9.7 ps, ``b_in[293]`` to ``g_column[4]`` ``operand_b0_q[5]``
     - +11.3 ps, ``b_in[59]`` to ``g_column[7]`` ``operand_b0_q[3]``
     - +10.1 ps, ``b_in[50]`` to ``g_column[6]`` ``operand_b1_q[2]``
   * - Leakage SS / TT / FF
     - 0.102 / 0.0145 / 0.0092 mW
     - 0.141 / 0.0208 / 0.0132 mW
     - 0.0672 / 0.0088 / 0.0056 mW
   * - Power at the workload, TT
     - 7.005 mW
     - 7.344 mW
     - 7.068 mW
   * - Clock tree / registers / combinational (no macros)
     - 0.732 / 2.903 / 3.370 mW
     - 0.739 / 2.900 / 3.705 mW
     - 0.738 / 2.890 / 3.440 mW
   * - SLVT share
     - 10.9% (1,262)
     - 11.3% (1,393)
     - 6.3% (744)
   * - ``rebuffer`` buffers
     - 109
     - 630
     - 118
   * - Scan enable buffers at placement
     - 129
     - 170
     - 170
   * - Static drop, VDD
     - 0.300%
     - 0.341%
     - 0.316%

Two targets are missed. Hold at FF is +10.1 ps against +11.3 ps, on a B
input to an operand register. The layout timer read that path at 10.8 ps
after routing, before the recovery, which lowers no hold slack under 12 ps,
so it comes from the new route. The routing stage repairs hold to 8 ps and
the ECO stage to 2 ps in that timer, so release 1.1's +11.3 ps was not
aimed at. Power is 7.068 mW, 0.276 mW below release 1.1 but 0.058 mW above
release 1.0. The combinational group still takes 0.070 mW more than in 1.0
(10,004 cells against 9,753, spares included), which we did not trace, and
the recovery gains little at TT, where the whole tile leaks 0.009 mW. The electrical check (slew and load) and the static drop
passed.

Not run: the sign-off DRC, LVS, equivalence and bench checks, CI, the
top's flat timing and the top itself. The placement and its netlist are
unchanged, so the equivalence proof, the plan check and the scan chains
stand as in release 1.1 (the plan check was rerun and passed). The
feedthrough now takes about 12 ps more a tile in the layout timer, which
the top's B path across seven tiles must absorb. Its budget of 75 ps a
tile still holds with about 25 ps to spare at sign-off, but the flat timing
of the stack was not run on this tile.
