Power recovery 2: routed trials
==============================

Every candidate was laid out from the sources in a work tree of its own,
with the patches kept in ``runs/power_trials/`` (against 11cfda1's RTL and
flow), then judged by sign-off on the routed tile (``--only
power,slack,ir,clocks,electrical``) and by a second-activity run of its
own (``signoff/*_act2.toml``), with the tile's plan check and its leakage
session at SS. Trials ran three or four side by side at 2 or 3 threads. The
baseline is release 1.4's (``runs/power_1_baseline.rst``). Figures are at
TT on the workload unless stated; setup is the worst of both modes at SS,
hold at FF; drop is the tile's own.

1.0 GHz tile
------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Power (mW)
     - Clock
     - Registers
     - Combinational
     - Energy (nJ)
     - Second activity (mW)
     - Setup (ps)
     - Hold (ps)
     - Drop (%)
     - Insertion, earliest/latest at SS, TT, FF (ps)
     - Utilization (%)
     - Leakage at SS (mW)
   * - release 1.4
     - -
     - 6.874
     - 0.733
     - 2.892
     - 3.249
     - 44.61
     - 3.717
     - +25.0
     - +13.0
     - 0.359
     - 85.5/104.0, 65.7/77.2, 55.0/65.8
     - 58.73
     - 0.0641
   * - tA0
     - leaf clusters 32
     - 6.844
     - 0.696
     - 2.889
     - 3.258
     - 44.41
     - 3.699
     - +23.7
     - +12.1
     - 0.365
     - 86.0/103.3, 66.2/78.4, 54.9/65.1
     - 58.51
     - 0.0611
   * - tA
     - tA0 + sign constant
     - 6.861
     - 0.692
     - 2.900
     - 3.269
     - 44.52
     - 3.709
     - +25.0
     - +10.8
     - 0.370
     - 84.8/99.7, 65.6/75.2, 54.6/63.4
     - 58.87
     - 0.0715
   * - tC
     - tA + 8 shared pairs
     - 6.488
     - 0.681
     - 2.655
     - 3.152
     - 42.10
     - 3.543
     - +24.1
     - +11.5
     - 0.342
     - 91.5/102.8, 71.4/79.5, 59.9/68.1
     - 55.51 (fail)
     - 0.0697
   * - tG
     - tA0 + upper gate behind the group gate
     - 6.572
     - 0.659
     - 2.688
     - 3.226
     - 42.65
     - 3.590
     - +25.4
     - +12.7
     - 0.340
     - 99.7/118.2, 76.7/91.6, 63.5/77.6
     - 58.32
     - 0.0662
   * - tI
     - tG + 4 shared pairs
     - 6.472
     - 0.665
     - 2.565
     - 3.243
     - 42.00
     - 3.543
     - +23.7
     - +12.0
     - 0.249
     - 98.4/117.1, 75.0/89.7, 61.3/75.6
     - 56.99 (fail)
     - 0.0645
   * - tM
     - tA0 + 3 shared pairs + upper gate on the clock
     - 6.440
     - 0.623
     - 2.580
     - 3.236
     - 41.79
     - 3.526
     - +25.5
     - +10.9
     - 0.267
     - 82.6/100.9, 64.4/77.4, 53.8/66.0
     - 57.00 (fail)
     - 0.0623
   * - **tO**
     - tA0 + 2 shared pairs + upper gate on the clock
     - 6.569
     - 0.674
     - 2.635
     - 3.259
     - 42.62
     - 3.589
     - +21.3
     - +11.0
     - 0.265
     - 86.7/107.3, 68.0/82.0, 56.7/69.8
     - 57.30
     - 0.0630
   * - tU
     - tO + enable from the top nibbles
     - 6.615
     - 0.676
     - 2.653
     - 3.285
     - 42.93
     - 3.617
     - +25.1
     - +11.8
     - 0.344
     - 86.5/104.0, 66.9/80.0, 54.8/67.8
     - 58.41
     - 0.0715

1.2 GHz tile
------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Power (mW)
     - Clock
     - Registers
     - Combinational
     - Energy (nJ)
     - Second activity (mW)
     - Setup (ps)
     - Hold (ps)
     - Drop (%)
     - Insertion, earliest/latest at SS, TT, FF (ps)
     - Utilization (%)
     - Leakage at SS (mW)
   * - release 1.4
     - -
     - 9.616
     - 1.098
     - 4.109
     - 4.408
     - 52.09
     - 5.191
     - +21.4
     - +12.0
     - 0.308
     - 95.3/109.2, 73.0/84.5, 60.3/71.3
     - 58.57
     - 0.1196
   * - tB
     - sign constant
     - 9.673
     - 1.133
     - 4.122
     - 4.418
     - 52.41
     - 5.226
     - +21.6
     - +10.2
     - 0.347
     - 94.4/112.0, 73.0/85.9, 60.9/73.7
     - 58.82
     - 0.1133
   * - tD
     - tB + 8 shared pairs
     - 9.218
     - 1.068
     - 3.850
     - 4.300
     - 49.94
     - 5.044
     - +21.4
     - +11.9
     - 0.289
     - 97.0/109.5, 75.0/84.7, 62.5/72.9
     - 55.73 (fail)
     - 0.1337
   * - tH
     - upper gate behind the group gate
     - 9.295
     - 1.113
     - 3.833
     - 4.349
     - 50.36
     - 5.069
     - +14.3
     - +10.4
     - 0.325
     - 103.5/120.4, 77.8/93.2, 63.4/79.3
     - 59.83 (fail)
     - 0.1190
   * - tJ
     - tH + 4 shared pairs
     - 9.115
     - 1.132
     - 3.698
     - 4.285
     - 49.38
     - 5.005
     - +3.4
     - +12.3
     - 0.245
     - 102.9/119.5, 77.5/91.8, 63.7/78.2
     - 58.28
     - 0.1197
   * - tN
     - 6 shared pairs + upper gate on the clock
     - 8.900
     - 1.031
     - 3.615
     - 4.255
     - 48.22
     - 4.912
     - +21.2
     - +9.0
     - 0.283
     - 94.9/112.6, 74.7/86.4, 63.8/74.4
     - 57.27
     - 0.1333
   * - **tR**
     - tN, leakage recovery to +18 ps
     - 8.895
     - 1.030
     - 3.612
     - 4.253
     - 48.19
     - 4.909
     - +18.1
     - +9.2
     - 0.283
     - 94.9/112.6, 74.7/86.4, 63.7/74.4
     - 57.27
     - 0.1315
   * - tV
     - tR + enable from the top nibbles
     - 9.181
     - 1.058
     - 3.695
     - 4.428
     - 49.74
     - -
     - +13.6
     - +12.4
     - 0.309
     - 90.1/105.6, 70.4/80.8, 58.4/69.1
     - 57.46
     - 0.1401

Bold rows are the kept candidate, committed in 6449a39: two shared pairs at
1.0 GHz and six in the grade, the upper half's gate on the tile's clock,
leaf clusters of 32 at 1.0 GHz and the grade's leakage recovery to +18 ps.

What the rows show:

* Leaf clusters of 32 (tA0) took the 1.0 GHz tile's clock from 0.733 to
  0.696 mW, as in the grade.
* Writing the sign extensions as a constant in one 32-bit sum (tA, tB)
  saved nothing.
* Sharing the A registers saves on registers and on the multipliers' A
  side, which synthesis then shares: all eight pairs took 0.37 and 0.40 mW
  (tC, tD), but 3.2 and 2.8 points of utilization, out of the 57 to 59%
  window. Each pair costs about 0.4 to 0.55 points, so the window allows
  two pairs at 1.0 GHz (57.30%) and six in the grade (57.27%). Three pairs
  at 1.0 GHz (tM) read 57.00% and failed the window.
* The upper half's gate saves most where it stands beside the group gates
  on the tile's clock (tM, tN, tO, tR). Behind the group gate (tG, tH, tI,
  tJ) it put the upper halves a level deeper, the latest register 14 ps
  later at SS, and cost the grade tile 7 ps of setup (tH) and the shared
  pairs' trial 18 ps (tJ).
* An enable read from the top four bits of each word (tU, tV) opens the
  gate in 17.7% of accumulations instead of 9.7% and cost power.
* The clock trees differ from trial to trial: tM's tree has 50 buffers and
  tO's 65 for 16 registers more, so the tiles' clock power moved by
  0.05 mW between otherwise near trials.
* The grade tile's leakage at SS went up with the gates and the shared
  pairs (0.1315 mW against 0.1196 mW): repair gave 21 of the tile's gates
  ICGx5 in SLVT, and 25 SLVT buffers more. Recovery to +18 ps took
  0.0018 mW off (tN to tR). tH and tJ read 0.1190 and 0.1197 mW, but
  missed setup or the window.

Mutant draws
------------

On the kept RTL (tR's sources), default seeds: ``mxu_tile`` 46 of 50
caught, mutants PASS, with four survivors on the new gate;
``mxu_tile_1g2`` on tM's sources, whose grade RTL is the kept one, PASS
with the same four;
``mxu_top`` and ``mxu_top_1g2`` PASS with release 1.4's four survivors and
``high_changes`` stuck at 1; the grade's aimed draw (``make
ci-mutants-1g2-pipe``) PASS, 11 of 52 on the new pipeline, 9 caught, 2
accepted, with ``high_changes`` stuck at 1 among its survivors; the command
engine's aimed draw (``make ci-mutants-cmd``) PASS, 1 of 50 on the
empty-drain logic, caught. The five survivors on the new gate are proven at
the tile's ports at both grades (``tools/survivors.rst``). The shared pairs'
RTL alone (tC) left no new survivor at any level.

Tops and flat checks on the kept tiles
--------------------------------------

The tops were laid out on each kept tile and judged by sign-off (``--only
power,slack,ir,clocks,electrical``), with a second-activity run and the flat
check (``make flat-timing``). A top run counts a tile report of a run with
``--only`` at none, so the workload's power and drop were taken again with
each tile's power given as ``power.macro_mw`` in a trial configuration.

.. list-table::
   :header-rows: 1

   * - Top
     - Func setup (ps)
     - Shift setup (ps)
     - Hold (ps)
     - Flat func / shift / hold (ps)
     - Own logic (mW)
     - Block (mW)
     - Energy (nJ)
     - Second activity, own (mW)
     - Drop VDD / VSS (%)
   * - 1.0 GHz, release 1.4
     - +135.5
     - +78.8
     - +15.6
     - +25.4 / +70.4 / +13.1
     - 65.51
     - 108.58
     - 704.60
     - 38.90
     - 1.50 / 2.01
   * - 1.0 GHz on tO
     - +97.6
     - +81.1
     - +16.3
     - +21.2 / +68.6 / +11.0
     - 63.14
     - 106.20
     - 689.14
     - 37.93
     - 1.44 / 2.00
   * - 1.2 GHz, release 1.4
     - +12.9
     - +3.2
     - +8.9
     - +16.8 / +7.4 / +5.3
     - 90.02
     - 141.43
     - 766.24
     - 53.09
     - 2.23 / 2.45
   * - 1.2 GHz on tN, fill aim 16.0 ps
     - -8.2
     - -
     - +11.5 (fill inputs)
     - not run
     - -
     - -
     - -
     - -
     - -
   * - 1.2 GHz on tR, fill aim 14.0 ps
     - +3.3
     - +11.2
     - +13.8
     - +4.0 / +12.4 / +12.4
     - -
     - -
     - -
     - 50.86
     - -
   * - 1.2 GHz on tR, fill aim 14.0 ps, ECO floor 12 ps
     - +11.9
     - +11.6
     - +13.8
     - in sign-off run 11
     - 84.40
     - 135.79
     - 735.65
     - -
     - 2.20 / 2.34

On the new tiles the top's tree reaches the fill stage 1 flops later
against the port reference, so the grade's fill aim of 16.0 ps padded the
fill inputs to -8.2 ps of setup (``fill_in[83]``). At 14.0 ps (14.5 ps gave
the same cells) the worst func path moved to ``cmd_valid`` into
``u_cmd.commands_q[3]``, +3.3 ps behind three hold cells that its hold did
not need. The grade's ECO floor of 12 ps took six such cells out: +11.9 ps.
The grade top's shift setup rose from +3.2 to +11.6 ps and its hold from
+8.9 to +13.8 ps; the flat check read +12.4 ps of shift setup and hold on
the trial before the ECO, where release 1.4 read +7.4 and +5.3 ps. Both
settings are committed (322871f).

Against the targets, on these trials: the grade's own logic (84.40 mW, at
most 84.63), block (135.79 mW, at most 136.04) and energy (735.65 nJ, at
most 736.98), both second activities
(37.93 and 50.86 mW, against 38.90 and 53.09) and the SRAM estimates
(43.06 and 51.39 mW) are met. The 1.0 GHz own logic (63.14 mW against
61.58) and energy (689.14 nJ against 679.09) are missed, and so is the
grade tile's leakage at SS. The 1.0 GHz tile's leakage at SS (0.0630 mW) is
under release 1.4's.

Top: clock gates for idle enable registers
------------------------------------------

423 of the top's own flops are clocked in every cycle while their data
move in under 10% of cycles (0.51 mW at 1.0 GHz). Synthesis was let turn
their enables into library clock gates (14 gates over 183 bits in the
command engine, the sequencer and the bridge's read hold), with each gate's
test enable taken to ``scan_en`` after the scan swap, on release 1.4's
tiles. The top's own power fell 0.07 to 0.08 mW at the workload and 0.08 to
0.21 mW at the second activity, against 0.054 mW more clock tree, but the
1.0 GHz top failed sign-off's slew limit on an ECO's hold cell
(0.524 ns, at most 0.32) and the grade's fill inputs fell to -0.5 ps of
setup and +1.9 ps of hold. Scan shift of all seven chains and the reset
check passed on both grades' netlists. Not kept, for a saving of 0.1% of
own logic.

Not run
-------

The tops' leakage at SS, the plan and LEF checks of the tops, and a whole
sign-off run of any level on the trials. The flat check of the grade top
after its ECO is in sign-off run 11.
