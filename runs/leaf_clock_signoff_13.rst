The grade top's far leaf clock buffer: sign-off run 13
======================================================

Sign-off run 12 (``runs/early_start_signoff_12.rst``) failed the 1.2 GHz
top's clock check: the clock pins of 37 flops of drain entry 3 read
67.3 ps of slew at TT against sign-off's 60 ps. Their leaf buffer,
``clkbuf_leaf_2__09371_``, stood at (130.302, 294.570), 43.6 um from the
middle of its 50 flops.

Cause
-----

The tree builder places the leaf buffers of the drain entries' gated
clocks on the rows just outside the east band (the band's region holds the
drain unit's cells). Read after the tree and before its legalization,
leaves 0 and 2 of ``_09371_`` and the buffer that drives them stood at
y = 294.3 to 294.6 um, and after legalization leaves 1 and 3 stand at
y = 220.6 and 220.9 um, while the 256 flops of the five leaves span y = 221
to 292 um. The tree builder's buffers belong to no band group, and the
legalizer keeps such cells out of a band's region: the routing-stage move
of 34180cb (reverted in 52ce080) took the buffer to the middle of its
flops, and legalization put it 37.8 um away on the other side of the band,
outside it again, where 14 flops read 61.5 ps. In a trial that put every
clock buffer whose loads lie in one band into that band's group, the same
legalization moved leaf 0 from y = 294.570 to 293.490 um, into the band.

Mend
----

f2779b9: where a level sets ``clock_leaf_slew`` (70 ps in the grade, unset
at 1.0 GHz), the routing stage moves a clock buffer that drives flops alone
and whose flops read more slew than that at SS on the global routes to the
middle of its flops, after the repairs on the global routes and before
legalization, and puts it into its flops' band group. Only this buffer
reads over 70 ps there (75.1 ps); at 60 ps four leaves moved in run 12's
trials, and the mean clock arrival that the port budgets count from moved
with them. The buffer now stands at (124.362, 258.120)
(``build/mxu_top_1g2/reports/7_leaves.rpt``).

Trials on run 12's tile and placement (``runs/runs.csv``, rows ``leaf_*``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - the tree stage moves the leaves that read over 100 ps of slew on the
       placement's estimates into their band (four leaves)
     - the routing stage's setup repair on the global routes was taken back
       for its cost in hold, and the synchronized reset's net read -570 ps;
       not kept
   * - the routing stage moves the one leaf over 70 ps into its band
     - ECO +13.6 ps setup and +11.4 ps hold, nothing open; sign-off
       ``--only clocks,slack,electrical``: clock slew 51.5 ps at TT at
       worst (drain entry 2), setup +15.4 ps, hold +11.4 ps; kept

The run
-------

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` on two clean clones of
f2779b9 with empty build folders and HOME, one for the 1.0 GHz steps and
one for the grade's (``SIGNOFF_STEPS`` set to each grade's list of the
Makefile), side by side from 00:37 to 02:02 (1.0 GHz) and 02:02 (grade, its last
power run). The grade's list was given with ``top-bumps-check`` and ``leakage`` in place of their
``-1g2`` steps; those two were stopped and then run as
``top-bumps-check-1g2 leakage-1g2`` in the same clone by 02:06 (both
passed). The
clones have no lock folder beside them, so sign-off's ``lock`` reads N/A
there; ``--only lock`` at all four levels on main passes. CI passed on
f2779b9 beside the run (24 steps, 48.2 minutes at the lowest priority).

Both tiles' and the 1.0 GHz top's final DEFs equal run 12's byte for byte;
the grade top's equals the kept trial's.

.. list-table::
   :header-rows: 1

   * - Step
     - 1.0 GHz
     - 1.2 GHz
   * - tile sign-off
     - SIGNOFF PASS, 26 passed
     - SIGNOFF PASS, 26 passed
   * - top sign-off
     - OPEN: 27 passed, ``goals`` open on ``power_mw`` 106.55 mW (at most
       104.65) and ``workload_energy_nj`` 691.40 nJ (at most 679.09), both
       pending
     - **SIGNOFF PASS, 28 passed**; clock slew 51.5 ps at TT at worst
   * - tile and top checks, VT, leakage, flat timing, netlist and spare
       checks, timer compare, view check, LEF check
     - passed
     - passed; bumps and leakage passed
   * - ``base-views-check``
     - failed: no ``runs/release_1_5.manifest``
     - failed: no ``runs/release_1_5_1g2.manifest``
   * - ``power-check``
     - failed: own logic 63.442 mW (61.58), block 106.549 mW (104.65),
       own energy 411.68 nJ (399.59), SRAM estimate 43.106 mW (43.073);
       second activity 38.213 mW, leakage at SS 0.0623 and 1.2091 mW met
     - failed: tile leakage at SS 0.1315 mW (0.1196); the other seven met

The grade top's figures against run 12's:

.. list-table::
   :header-rows: 1

   * - Figure
     - run 13
     - run 12
   * - setup func / shift at SS (ps)
     - +15.4 / +18.5
     - +16.0 / +20.7
   * - hold at FF (ps)
     - +11.4
     - +9.8
   * - clock slew at TT, worst (ps)
     - 51.5
     - 67.3
   * - flat setup func / shift, hold (ps)
     - +11.6 / +15.7, +11.4
     - +12.4 / +18.1, +10.7
   * - flat, a gate's inputs switching together (``make
       flat-timing-joint-1g2``, ps)
     - -53.2
     - -53.2
   * - drop VSS / VDD (%)
     - 2.33 / 2.23
     - 2.33 / 2.23
   * - block power (mW), energy (nJ)
     - 135.83, 735.89
     - 135.85, 736.00
   * - own logic at the workload / second activity (mW)
     - 84.43 / 50.91
     - 84.45 / 50.92
   * - SRAM estimate (mW)
     - 51.399
     - 51.407
   * - top leakage at SS (mW)
     - 1.2593
     - 1.2596

The 1.0 GHz SRAM estimate
-------------------------

The 1.0 GHz SRAM estimate reads 43.106 mW against 43.073 mW, as in run 12
on the same layout. The bench's workload was run on the RTL before and
after the compute engine's mend (cb710ff^ and cb710ff) with a counter bound
to each SRAM wrapper (a scratch file, not in the tree): enabled cycles,
writes and toggles of the enable, write, address and write-data pins came
out equal for all eight macros. The rise therefore comes from the layout,
not from the macros' accesses; the part of it that follows the layout
(such as the load on the macros' read-data nets, which the power analysis
counts with the macros) was not measured.

Not run: the survivor proofs, the integration figures and a release run.
