Sign-off run 10: all four levels from one clean checkout
=========================================================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone of
commit 0ad6710, with an empty HOME, built and judged the 1.0 GHz levels and
then the grade's levels in sequence. It took 111.5 minutes (6,690 s) and
ended::

    SIGNOFF PASS mxu_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mxu_tile_1g2: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  views equal release 1.3's, 23 files
    PASS  signoff/mxu_top_1g2_bumps.toml is the grid's list
    signoff: 28 passed, 0 failed

``signoff/pending`` was empty. The 1.0 GHz part took 62 minutes to
``base-views-check`` and the grade's part about 50 minutes. CI (``.ci/run``'s
``make ci``) ran beside it on a second clean clone of the same commit, at
the lowest priority, and passed in 25 min 25 s (21 steps; the layout lane
25 minutes, the grade lane 22, the bench lane 19).

Figures
-------

.. list-table:: Sign-off figures (run 9 in brackets)
   :header-rows: 1

   * - Figure
     - ``mxu_tile``
     - ``mxu_top``
     - ``mxu_tile_1g2``
     - ``mxu_top_1g2``
   * - Setup at SS, func (ps)
     - +25.0 (+25.0)
     - +135.5 (+135.5)
     - +21.4 (+21.4)
     - +12.9 (+27.3)
   * - Setup at SS, shift (ps)
     - +25.0 (+25.0)
     - +78.8 (+78.8)
     - +21.4 (+21.6)
     - **+3.2** (+29.8)
   * - Hold at FF, both modes (ps)
     - +13.0 (+13.0)
     - +15.6 (+15.6)
     - +12.0 (+8.5)
     - +8.9 (+10.6)
   * - Power at the workload, TT (mW)
     - 6.874
     - 108.58
     - 9.616 (9.830)
     - 141.43 (143.01)
   * - Static drop, worst rail
     - 0.359%
     - 2.01%
     - 0.308% (0.499%)
     - 2.45% VSS, 2.23% VDD (3.91%)
   * - Die area (um2)
     - 2,988.7
     - 49,590.9
     - 3,370.8 (goal 3,371)
     - 53,276.0 (goal 53,276)

The 1.0 GHz figures equal release 1.3's, and ``runs/signoff.csv`` kept
their rows unchanged. The grade's top draws 141.43 mW with its tiles,
0.460 pJ a multiply at 307.2 multiplies a ns (run 9: 0.4655 pJ), against
143 mW and the 141.5 mW aim. By group: clock 1.98 mW (2.02), registers
4.46 (4.50), logic 6.66 (6.42), macros and tiles 128.34 (130.07). The
grade's tile by group: registers 4.11 (4.14), logic 4.41 (4.44), clock 1.10
(1.25) mW, energy of its workload run 52.09 nJ (53.25). The top has 4,902
hold cells (5,043).

Leakage (``make leakage-1g2``): tile 119.6, 16.7 and 10.5 uW at SS, TT and
FF (run 9: 146.4, 21.0, 13.3); the top's own cells with the SRAM estimate
1,287.8, 1,070.6 and 1,056.4 uW. SLVT shares 8.3% of the tile's cells and
14.5% of the top's.

Flat timing
-----------

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Grade
     - func SS setup
     - shift SS setup
     - FF hold, both modes
   * - 1.0 GHz (run 9)
     - +25.4 (+16.4)
     - +70.4 (+71.3)
     - +13.1 (+14.0)
   * - 1.2 GHz (run 9)
     - +16.8 (-33.6)
     - +7.4 (+24.1)
     - +5.3 (+12.6)

The flat check now reads the stack as sign-off reads each level
(``runs/grade_3_flat.rst``). At 1.0 GHz it reads the tile's multiply path
within 0.4 ps of the tile's own sign-off, where it read 8.6 ps below it.

Margins against the aims
------------------------

The aims of +10 ps of setup at SS and +8 ps of hold at FF hold at the
grade's tile and in the top's functional mode. Three figures miss them:

* The grade top's shift setup at SS, +3.2 ps, on ``rst_n`` to
  ``u_regs.rdata_q[19]`` against the reset's 1.0 ns bound. It counts from
  the register nearest the mean clock arrival (``u_drain.words_q[13]``,
  335.9 ps). It read +29.8 ps in run 9, +20.7 ps with the new grid on run
  9's tile (trial pdn1) and +3.2 ps in every layout with the kept tile
  (trials f1, h15, h16), whose clock tree has leaf clusters of 32 and
  reaches its registers 11 ps sooner. So this margin was traded for the
  tile's 0.21 mW of clock power; the ECO stage's setup repair could not
  raise it (-6.1 to -0.9 ps in its reading). Not mended.
* The grade's flat shift setup at SS, +7.4 ps, is the same path.
* The grade's flat hold at FF, +5.3 ps, is on the fill inputs, which the
  top's sign-off reads at +8.9 ps. The flat check resolves the port
  budgets' reference among the tiles' registers too
  (``runs/grade_3_flat.rst``).

The fill inputs (K3) keep +12.9 ps of setup at SS and +8.9 ps of hold at FF
in the top's sign-off with the aim of 16.0 ps and no early clock branch.

Drop
----

The grade top's worst point is now in the south strip, VSS 17.2 mV (2.45%)
at (69.2, 4.9) um, and VDD 2.23% at (59.8, 4.6) um
(``runs/mxu_top_1g2_drop.png``, written by ``make top-drop-map-1g2``; run
9's map is ``runs/grade_4_drop_before.png``). The routed trial of the new
grid read 2.33% and 2.36%; the 2.3% aim is missed on VSS by 0.15 points,
within the 2.5% share.

Pictures
--------

``runs/mxu_tile_1g2.png`` and ``runs/mxu_top_1g2.png`` are this run's
layouts.
