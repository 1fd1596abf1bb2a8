1.2 GHz grade, placed trials
============================

The grade's first layouts were taken to global placement and legalization
at SS, with scan flops, clock gates, the 5% derate and 30 ps of setup
uncertainty in, and ideal clocks. The target is no path worse than 5% of
the 0.833 ns period, -42 ps. Each trial changed one thing, chosen from the
worst paths of the one before. The classes are those of the placement
reports (``build/*/reports/5_place_func.classes.rpt``).

Tile
----

Trial T1 was the grade's RTL with the flow as release 1.3 has it,
synthesis aiming 5% inside the period. The multiply stage, which missed by
about 141 ps when it shared its cycle with the sum at 1.0 GHz, came within
19 ps. The sums did not: synthesis had built the accumulator's upper half
and the addend as ripple carries of full adders, which its estimate put
3 ps short and placement 56 ps::

    Startpoint: g_column[11].u_column.addend_q[8]$_DFF_P_
    Endpoint: g_column[11].u_column.acc_q[31]$_DFF_P_
      ...  _14219_/CON (FAx1_ASAP7_75t_R)  _14223_/CON (FAx1_ASAP7_75t_L) ... (eight more FAx1)
                             -56.0   slack (VIOLATED)

Synthesis builds a sum's carry network wide only where it sees no time, so
trial T2 aims it 15% inside the period (``SYNTH_AIM = 0.85`` in
``flow/grade_1g2.mk``). A hand-written radix-4 Booth multiplier with a
Kogge-Stone adder was tried first and was slower and larger than the
operator (specification, Pipeline of the grade).

.. list-table:: Tile, worst setup slack at SS after placement (ps)
   :header-rows: 1

   * - Class
     - T1, aim 0.95
     - T2, aim 0.85
   * - Multiply (operands to products)
     - -19.0
     - +13.2
   * - Addend (products to addend)
     - -31.5
     - +72.1
   * - Accumulate (addend to accumulator)
     - -56.0
     - +52.7
   * - B select (``b_in`` to operand registers)
     - +97.6
     - +99.4
   * - B feedthrough (``b_in`` to ``b_out``)
     - -2.3
     - -5.5
   * - Cells after placement
     - 11,561
     - 12,049
   * - SLVT share
     - 11.8%
     - 16.3%

T2 meets the target. The feedthrough's -5.5 ps is that of a placement
before the clock tree stage sets each feedthrough buffer to x3 SLVT, and
the routed tile's sign-off had +21.4 ps of setup over all its paths.

Top
---

The top trials were laid out with the placed grade tile's estimated views
(``TILE_STAGE=placed``). P1 and P2 were read from the reports' worst paths,
before the reports gave classes.

.. list-table:: Top, worst setup slack at SS after placement (ps)
   :header-rows: 1

   * - Trial
     - Change
     - Worst path
     - Port inputs
     - Own logic
     - B broadcast
   * - P1
     - release 1.3's floorplan rules, T1's tile
     - -331.2, ``u_drain.read_q[4]`` to ``u_drain.out_q[69]``
     - not reported
     - -331.2
     - +168.8
   * - P2
     - east column at least 20 um, T2's tile
     - -365.8, ``scan_in[6]`` to ``u_seq.index_q[5]/SI``
     - -365.8
     - -165.3
     - +133.9
   * - P3
     - scan inputs beside the north band
     - -42.5, ``dr_ready`` to ``u_drain.credit_q[2]``
     - -42.5
     - +75.1
     - +116.1
   * - P4
     - the credit count selected by ``dr_ready`` (RTL), south strip 15 rows
     - -57.5, ``u_rst_sync.sync_stage2`` to ``u_drain.captured_high_q``
     - +27.8
     - -57.5
     - +122.5
   * - P5
     - setup repaired once more after legalization
     - +55.6, ``cmd_data[62]`` to ``u_cmd.ahead_q[14]``
     - +55.6
     - +65.7
     - +115.7

P1: the grade's tile is 10 um wider than release 1.3's, and the core width
is still set by the macro row, so the east column shrank from 20.1 um to
10.6 um and the drain unit stretched over 141 um of it. The select of its
buffer's read multiplexers then crossed the unit through a string of slew
buffers. The east column got a least width of its own for the grade
(``east_column_min``), and the unit stands on 72.9 um.

P2: every scan chain starts in the band nearest the north edge, and the
pin placer had put the scan inputs at the south end of the west edge. The
scan input of chain 6 crossed 740 ps of wire to its first flop. The scan
inputs now stand beside the north band. The drain multiplexers read
-165.3 ps in this trial and passed in the next ones, on the same
floorplan; their margin moves with placement.

P3: ``dr_ready`` arrives 400 ps into the cycle and entered the credit
count's four-bit sum, built as a ripple of full adders. The grade's RTL
prepares the count with and without the returned credit and lets
``dr_ready`` choose.

P4: after legalization the second slew repair strung eight weak buffers
along the synchronized reset's net to the drain unit. The grade repairs
setup once more after it (``place_setup_repair_again``). P5 meets the
target, with +68.5 ps in shift mode.

P4 also carries the south strip of release 1.3's 15 rows
(``south_strip_min``). The grade's first full pass, laid out on P3's
floorplan, left the first M8 supply pair 0.15 um over the stack's south
edge, where the tile grid's V7 cuts met the core grid's via stacks and
210 cut spacing faults stopped the routing ECO. That fault showed only at
routing; the placed timing of P3 and P4 does not depend on it.

Not run: a placed trial of the top with the routed tile's views. The
first full pass used those views from the clock tree on.
