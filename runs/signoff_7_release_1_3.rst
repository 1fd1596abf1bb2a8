Sign-off run 7: release 1.3 signed off at both levels
=====================================================

We ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a fresh clone
of commit d07eedd with an empty build folder. It took 39 minutes 12 seconds
and ended ``signoff: 13 passed, 0 failed``::

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff/pending`` is empty. Every project check of the run passed: the
tile's slice, pin and output net checks, the top's plan check with its
moved-flop case, both SLVT shares, the tile's leakage at SS (0.0641 mW
against 0.102 mW), flat timing in both modes at SS and FF, scan shift
through all chains and four-state reset of the final netlists, and both
spare checks. ``make handoff`` and ``make integration-figures`` ran on the
same build afterwards: the view check passed at SS, TT and FF (1,381 pins,
20 paths, the view within +3.0 and -15.0 ps of the block) and wrote the
integration note's tables. ``runs/signoff.csv`` holds the run's figures.

What changed since sign-off run 6
---------------------------------

One change, to the ECO stage (top run 10): before its setup repair it moves
hold cells that a failing setup path passes after a gate that drives
nothing else, ahead of those of the gate's inputs whose hold needs them
(specification, ECO stage). On the top it moved ``hold6818`` ahead of the
register bridge mux's ``reg_addr[2]`` input and took ``hold6890`` out::

    repair: hold cells: u_reg_bridge.addr_hold_q[2]$_DFFE_PP_/D: hold6818 after _18377_ (12.4 ps at the fast corner) moved ahead of _18377_/B1; setup 58.8 -> 90.1 ps, hold 30.0 ps
    repair: hold cells: u_reg_bridge.wdata_hold_q[1]$_DFFE_PP_/D: hold6890 after _18454_ (12.1 ps at the fast corner) taken out; setup 59.7 -> 90.1 ps, hold 17.0 ps

Shift setup at SS went from +64.8 to +78.8 ps (worst end
``u_regs.rdata_q[30]``, on the same reset path), and hold at FF from +15.8
to +15.6 ps (``u_cmd.base_q[12]``). Every other figure of the top is that
of run 6 to the digits given here, and the tile is run 6's: its hand-off
views are byte for byte those of run 6's build. Of the top's views, the
GDS, netlist, parasitics and the six timing views changed, and the abstract
did not.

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
     - 1.3 (run 7)
   * - Placed cells, tile / top
     - 11,527 / 15,331
     - 12,306 / 16,148
     - 12,306 / 16,148
     - 11,824 / 16,253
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
     - +135.5 / +78.8
   * - Top hold
     - +12.6
     - +5.7
     - +5.5
     - +15.6
   * - Flat timing, setup func / shift, hold
     - +16.1 / +52.6, +6.9
     - +16.1 / +56.2, +12.9
     - +16.1 / not recorded, +12.8
     - +16.4 / +71.3, +14.0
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
     - 4.4% / 7.9%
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
     - 4,511

The top's own power is the top's sign-off power less eight times the
tile's 6.874 mW. Its SRAM figure includes the 3 mW and 1 mW a macro that
the specification assumes, and every figure that includes the SRAMs rests
on their typical-only view and is an estimate.

The stage timers against sign-off
---------------------------------

``make timer-compare``, the run's last step, set every end's slack from
the tile's leakage recovery and from the top's ECO stage beside this run's
sign-off slacks (``reports/timer_vs_signoff.rpt`` of each level). The stage's
slack minus sign-off's, in ps, over every end found in both. The report of
this run counted every pin of an instance as a register end, so at the top
these include 4,312 pins of the tiles and 912 of the SRAMs (tile pins read
-0.39 to +0.71 ps, SRAM pins -9.09 to +0.23 ps); sign-off run 8 reports
them apart:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Register ends
     - Port ends
     - Named ends
   * - Tile, setup at SS (3,378 / 532)
     - -15.00 to +0.56
     - -23.96 to -14.28
     - ``b_out``: -23.96 to -23.88
   * - Tile, hold at FF
     - -11.70 to +0.09
     - -13.49 to -8.49
     - ``b_out``: -13.49 to -13.44
   * - Tile, hold at SS
     - -23.72 to +0.10
     - -23.93 to -13.15
     - ``b_out``: -23.93 to -23.86
   * - Top, setup at SS, func (13,258 / 459)
     - -17.64 to +0.87
     - -33.62 to -4.43
     - fill stage 1 (576): -0.23 to +0.71
   * - Top, setup at SS, shift
     - -17.64 to +3.10
     - -40.83 to -4.71
     - fill stage 1: -0.23 to +0.71
   * - Top, hold at FF
     - -13.46 to +1.80 (+2.07 in shift)
     - -22.42 to -0.64
     - fill stage 1: -0.05 to +1.63

The tile's stage reads register ends at most 0.56 ps above sign-off at SS
setup and 0.10 ps in hold; its worst register end at SS, +25.06 ps, read
+25.82 ps in sign-off, and sign-off's worst register end, +25.44 ps, read
+25.41 ps in the stage. Its worst ends overall are on ``b_out`` (+1.1 ps
setup, +5.3 ps hold at FF), which sign-off reads at +24.98 and +18.77 ps.
The top's ECO stage reads hold at FF up to 1.8 ps (2.07 ps in shift mode)
above sign-off on a register end. That is more than the 1.4 ps between its
14 ps floor and the 12.6 ps target, but the repair aims at 16 ps and left
every end at +16.3 ps or more in the stage, so sign-off can read no end
below about +14.2 ps; its worst, ``u_cmd.base_q[12]`` at +15.63 ps, read
+16.97 ps in the stage. In
functional mode the tile's stage also times the 1,695 scan inputs, since it
leaves the scan enable free, and sign-off's functional mode does not.

Given away and open
-------------------

* Nothing in ``signoff/pending``. Every target of release 1.3 is met:
  top hold at FF +15.6 ps (at least +12.6), tile leakage at SS 0.0641 mW
  (at most 0.102), power at the workload 108.58 mW (at most 109.69), and no
  slack below release 1.2's.
* The tile's static drop rose from 0.341% to 0.359% of VDD (limit 0.5%)
  while its power fell. The worst point moved from ``_19258_`` at
  (29.6, 29.4) um in release 1.2 to the B feedthrough buffer ``_19610_`` at
  (6.9, 30.0) um. The clock-tree stage places each feedthrough buffer under
  its ``b_out`` pin at the core's north edge, so in that group 22 of them
  stand side by side in the row at y = 29.97 um and the rest in the three
  rows below it, with ``b_in`` port buffers beside them; in release 1.2 the
  larger ``BUFx6f`` buffers of the same group spread over the six rows from
  28.35 to 30.24 um. The cells were read from both final DEFs and the worst
  points from each sign-off run's ``ir/VDD.voltage.csv``; no layout with the
  buffers spread was tried.
* The tile's scan enable tree keeps 170 buffers (tile run 5).
* The top carries 4,511 hold cells, 1,154 more than release 1.1, from the
  higher hold aims at routing and at the ECO stage.
* The routing stage's reading of the fill inputs against sign-off (the
  6.2 ps that their 30 ps margin rests on) was not measured again; the
  ECO stage's reading of the stage 1 flops is in the table above.
