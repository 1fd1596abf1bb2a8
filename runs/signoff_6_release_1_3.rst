Sign-off run 6: release 1.3, both levels laid out anew
======================================================

We ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a fresh clone
of commit 5c77e13 with an empty build folder. It took 38 minutes 21 seconds
and ended ``signoff: 11 passed, 1 failed``. The tile passed, and the top
failed on two of its goals::

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  goals        9 of 11 items passed, 0 s
            fail setup_slack_ns: 0.06121 (at least 0.0656)
            fail hold_slack_ns: 0.007757 (at least 0.0126)

The top's ECO stage repaired only negative slack, and it read hold at FF
1.2 ps above sign-off (+9.0 against +7.8 ps, ``cmd_data[1]`` to
``u_cmd.base_q[25]``) and shift setup 2.4 ps below it (+58.8 against
+61.2 ps, ``rst_n`` to ``u_reg_bridge.addr_hold_q[2]``). Commit 15cf5f5
gave the ECO stage floors: the top repairs hold to 16 ps and setup to 66 ps
there. In the same clone, pulled to that commit, ``make top-signoff``
rebuilt the top from its ECO stage on (the tile's ECO stage changed nothing
and kept its database). It added 459 hold cells, 378 of them in the north
band, resized 21 cells and rerouted 2,118 nets::

    Worst slack (ps)              before     after
    func FF hold                     9.0      16.3
    shift SS setup                  58.8      61.8

Sign-off then read hold at FF +15.8 ps and shift setup +64.8 ps, so the
top's setup goal stayed 0.8 ps short. It stands in ``signoff/pending`` with
its path and the two repairs tried (commit 4cb76e7), and the last
``signoff run signoff/mxu_top.toml --record`` on that build gave::

    SIGNOFF OPEN mxu_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

``make final-checks leakage`` on the final build then passed every project
check: the tile's slice, pin and output net checks, the top's plan check
and its moved-flop case, both SLVT shares, the tile's leakage at SS, flat
timing, scan shift through all chains, four-state reset and both spare
checks. ``runs/signoff.csv`` holds the figures of the last runs.

So this run is not one clean ``make signoff`` with SIGNOFF PASS at both
levels. The tile's figures are those of the clean run. The top's are those
of a clean run's top rebuilt from its ECO stage after one change of that
stage, which a clean run of commit 4cb76e7 repeats, since every stage is
rebuilt when its inputs' content changes. The release run, a clean build of
commit 5948a10, gave the same figures at both levels and the same views
(``runs/release_1_3.rst``).

What changed since release 1.2
------------------------------

* The RTL carries release 1.2's fix (``ERROR.empty_drain``), and ``ID``
  reads 0x4D58_1010.
* Top: every fill stage 1 flop is fixed at its pin before global placement
  (within 5.4 um, worst 3.9 um) and sized to ``SDFHx2`` in place at
  routing. Routing repairs hold with 20 ps of margin and keeps 30 ps on the
  fill inputs, and takes delay cells out after the register bridge's input
  mux where hold allows. The ECO stage repairs to the floors above.
  Records: top runs 8 and 9.
* Tile: the routing stage's setup repair leaves out the closing of near
  misses, which in release 1.1 bought 1.4 ps on the B feedthrough ends with
  512 buffers. Hold is repaired to 13 ps at routing. Every output port
  buffer drives its port alone. The B feedthrough buffer is held at
  ``BUFx3`` and kept from the repairs. A leakage recovery stage swaps cells
  to a higher threshold voltage on the routed database. Records: tile runs
  5 and 6.

Releases side by side
---------------------

Releases 1.0 and 1.1 are sign-off runs 3 and 4 with the leakage and power
groups measured again on their rebuilt layouts (tile run 5, top run 8).
Release 1.2 is sign-off run 5: its tile is release 1.1's and its top release
1.1's with the metal fix. Its power was not measured by group. Timing is in
ps and at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3 (run 6)
   * - Placed cells, tile / top
     - 11,527 / 15,331
     - 12,306 / 16,148
     - 12,306 / 16,148
     - 11,824 / 16,254
   * - Utilization after routing (the flow's final report), tile / top
     - 62.96% / 55.74%
     - 66.54% / 56.00%
     - as 1.1
     - 62.90% / 56.04%
   * - Tile setup / hold
     - +20.8 / +9.7
     - +24.7 / +11.3
     - +24.7 / +11.3
     - +25.0 / +13.0
   * - Top setup func / shift
     - +90.7 / +40.8
     - +122.4 / +67.9
     - +122.0 / +65.6
     - +135.5 / +64.8
   * - Top hold
     - +12.6
     - +5.7
     - +5.5
     - +15.8
   * - Flat timing, setup func / shift, hold
     - +16.1 / +52.6, +6.9
     - +16.1 / +56.2, +12.9
     - +16.1 / not recorded, +12.8
     - +16.4 / +56.0, +14.0
   * - Tile leakage SS / TT / FF (mW)
     - 0.102 / 0.0145 / 0.0092
     - 0.141 / 0.0208 / 0.0132
     - as 1.1
     - 0.0641 / 0.0081 / 0.0051
   * - Top's own cells and SRAMs, leakage SS / TT / FF (mW)
     - 1.211 / 1.058 / 1.048
     - 1.223 / 1.060 / 1.050
     - not measured
     - 1.223 / 1.060 / 1.050
   * - Tile power, clock tree / registers / combinational (mW)
     - 0.732 / 2.903 / 3.370
     - 0.739 / 2.900 / 3.705
     - as 1.1
     - 0.733 / 2.892 / 3.249
   * - Tile power (mW)
     - 7.005
     - 7.344
     - 7.344
     - 6.874
   * - Top's own power, clock tree / registers / combinational / SRAMs (mW)
     - 1.64 / 3.74 / 5.21 / 43.07
     - 1.59 / 3.75 / 5.39 / 43.08
     - not measured
     - 1.66 / 3.73 / 5.13 / 43.07
   * - Power at the workload, top with tiles (mW)
     - 109.69
     - 112.56
     - 112.56
     - 108.58
   * - SLVT share, tile / top
     - 10.9% / 7.2%
     - 11.3% / 8.7%
     - 11.3% / 8.7%
     - 4.4% / 7.8%
   * - Static drop, tile / top worst rail
     - 0.300% / 2.07%
     - 0.341% / 2.05%
     - 0.341% / 2.05%
     - 0.359% / 2.01%
   * - Stage 1 flops, worst distance / beyond 10 um
     - 75.4 um / 56 (along x)
     - 73.6 um / 63 (along x)
     - as 1.1
     - 3.9 um / 0 (D pin to pin)
   * - Tile ``rebuffer`` buffers
     - 109
     - 630
     - 630
     - 113
   * - Tile scan enable buffers at placement
     - 129
     - 170
     - 170
     - 170
   * - Top hold cells (``hold*``)
     - not counted
     - 3,357
     - not counted
     - 4,512

The top's own power is the top's sign-off power less eight times the
tile's 6.874 mW. Its SRAM figure includes the 3 mW and 1 mW a macro that
the specification assumes, and every figure that includes the SRAMs rests
on their typical-only view and is an estimate.

Given away and open
-------------------

* Top setup in shift mode is +64.8 ps against release 1.2's +65.6 ps, on
  the reset's bounded path into the bridge's hold registers, which ends in
  the hold cell that ``reg_addr[2]`` needs at FF (``signoff/pending``).
* The tile's static drop rose from 0.341% to 0.359% of VDD (limit 0.5%),
  while its power fell. The cause was not traced.
* The tile's scan enable tree keeps 170 buffers. The spares act through
  global placement alone, so no place of the clusters mends it (tile
  run 5).
* The top carries 1,155 more hold cells than release 1.1, from the higher
  hold aims at routing and at the ECO stage.
* The tile's leakage recovery takes about 17 minutes, most of the run's
  growth from release 1.2.

``make integration-figures`` on the final build ran the view check, which
passed at SS, TT and FF (1,381 pins, 20 paths, the view within +3.0 and
-15.0 ps of the block), and wrote the integration note's tables. CI ran on
the release commit in another clone.
