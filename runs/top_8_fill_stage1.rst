Top run 8: fill stage 1 at its pins
===================================

Release 1.3 lays the top out anew from the RTL that holds release 1.2's fix.
We started from a copy of main's build before the RTL change, so make
reran the top from synthesis (9,025 cells, 9,225 in release 1.1) with the
tile of release 1.1 unchanged. Each step below was built with
``make top THREADS=6`` (``THREADS=4`` from routing on) and judged with
``signoff run signoff/mxu_top.toml --only slack,electrical,power,ir``.
The final layout was built from commit b15e7db, and a rebuild after the
later commits, which change comments and documents only, gave the same
cells and sign-off figures.

Cause
-----

Release 1.1 gave away hold at FF on ``fill_in[145]`` (+5.7 ps, +12.6 ps in
release 1.0), whose stage 1 flop stood 60 um east of its pin. We traced the
flop and its input through the stage databases of both releases.

- Global placement put the flop there. The south strip is 15 rows tall, and
  before global placement the placement script fixes the fill drivers in
  its four northern rows over the bus, from x 6 to 100 um. The flops of the
  middle bits, drawn to their pins and drivers, crowd there, and the placer
  spread them along the strip to its free ends. We read this from the
  positions and did not trace it inside the placer. In release 1.1, 65 flops
  stood more than 10 um from their pins along x after placement, most of
  bits 104 to 261 at x 55 to 119 um (up to 77 um east of their pins) and
  bits 18 to 24 at the west end. Release 1.0 placed ``fill_q[145]`` within
  0.3 um of the same spot.
- In release 1.1 the placement stage's setup repair rebuffered 1,131 nets,
  none in release 1.0. The 62 um input of bit 145 took a ``BUFx3`` at
  x 66.7 um, 13 um from the pin. Repair at the clock tree stage resized it
  to ``HB1xp67`` (RVT, then ``HB3xp67`` LVT after the shift repair), and
  repair at global route to the SLVT ``HB1xp67`` that release 1.1 kept. No
  hold buffer was added to that input. In release 1.0 no rebuffer stood
  there, and hold repair after the clock tree put an RVT ``HB2xp67`` at
  x 109.4 um beside the flop.
- The south spare cluster had no part in it. It stands at x 59.2 to 62.6 um
  in rows 4 and 5 of the strip, and the rebuffer lay in row 0 at x 66.7 um
  from placement on, and it moved by less than 0.5 um through the later
  stages.

So the input's delay was one small cell on a 60 um wire, which the flow's
extraction reads faster than sign-off's.

Fix
---

- The placement script fixes every stage 1 flop before global placement in
  the 11 rows of the strip below the drivers, bit n in row n mod 11 from
  the south edge, with its D pin on the bit's track and the room of the
  largest scan flop reserved. The taps of those rows move into the supply
  gaps, as in the driver rows. The specification's floorplan section gives
  the rule and its limit of 5.4 um from pin to D pin, and the top's plan
  check holds it, with a copy of the placed DEF that has one flop moved
  20 um east, where it must fail.
- Hold repair at global route aims at 20 ps instead of 10. At 10 ps, three
  inputs of the load port and nine scan paths, most of them in the drain
  unit, kept 9.6 to 12.5 ps at FF in sign-off.
- The route stage keeps 30 ps of hold at FF on each fill input instead of
  40 ps, and sizes a delay cell down where taking it out would cost too
  much. With the flops at their pins its own extraction reads these inputs
  at most 6.2 ps better than sign-off, where the old margin allowed for
  20 ps. At 40 ps and removal alone, ``fill_in[131]`` kept 50.8 ps of hold
  and +105.9 ps of setup.

From the plan check and sign-off after the fix::

    PASS  fill stage 1 at its pins     0 of 288 over 5.4 um, worst 3.91 um (bit 263)
    plan check: a moved stage 1 flop detected, FAIL  fill stage 1 at its pins     1 of 288 over 5.4 um, worst 21.14 um (bit 0) {bit 0 at 21.14 um}
    PASS  slack        36 of 36 items passed
    figures: period_ns=1 setup_slack_ns=0.066973 hold_slack_ns=0.013113

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step (sign-off)
     - Setup SS, func / shift
     - Hold FF
     - Worst hold at FF
   * - Flops at their pins
     - +100.8 / +97.4 ps
     - +9.6 ps
     - ``ld_data[194]`` to ``u_load.high_q[194]``
   * - And hold repair at 20 ps, fill margin 30 ps
     - +105.9 / +67.0 ps
     - +13.1 ps
     - ``ld_data[295]`` to ``u_load.high_q[295]``
   * - And fill delay cells sized down
     - +133.8 / +67.0 ps
     - +13.1 ps
     - the same

In the first step the fill inputs held +20.6 to +54.9 ps of hold at FF and
+100.8 ps of setup at worst, and the worst functional path other than a
fill input had +134.8 ps (``cmd_valid``). The shift setup of the second
step fell on ``rst_n`` to ``u_reg_bridge.addr_hold_q[1]``, a bounded path of
1 ns, because the repair at 20 ps added a second ``HB1xp67`` ahead of that
register for functional hold. It stays above release 1.2's +65.6 ps.

Results
-------

Release 1.0 and 1.1 timing, flat timing and drop are those of sign-off run
4. Stage 1 distances, cells, area and the flow's utilization were measured
on each release's final DEF in the same way. Power by group comes from
``signoff run signoff/mxu_top.toml --only power`` on each release's final
layout (release 1.0 and 1.1 from an export of their commits with their
build folders). These runs left the tiles out, with the note that the
tile's power is only what Liberty states, so the tile's report of a run
with ``--only`` is not taken. Each tile's power comes from
``signoff run signoff/mxu_tile.toml --only power`` on that release's tile
(7.005 mW and 7.344 mW), added eight times. This reproduces the 109.69 and
112.56 mW of sign-off run 4. Our drop with the tiles in comes from the same
run with a configuration outside the repository that includes
``signoff/mxu_top.toml`` and adds the tile's 7.344 mW as
``power.macro_mw``. Without the tiles the drop is 1.35% VDD and 1.87% VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - This run
   * - Placed cells, spares included
     - 15,331
     - 16,148
     - 16,000
   * - Standard-cell area, taps left out
     - 2,463.0 um2
     - 2,518.6 um2
     - 2,500.7 um2
   * - Utilization after routing (flow)
     - 55.74%
     - 56.00%
     - 55.91%
   * - Starting utilization
     - 51.87%
     - 51.91%
     - 51.88%
   * - Setup SS, func / shift
     - +90.7 / +40.8 ps
     - +122.4 / +67.9 ps
     - +133.8 / +67.0 ps
   * - Hold FF
     - +12.6 ps
     - +5.7 ps
     - +13.1 ps
   * - Flat timing, setup SS func / shift, hold FF
     - +16.1 / +52.6 ps, +6.9 ps
     - +16.1 / +56.2 ps, +12.9 ps
     - +8.5 / +53.5 ps, +13.5 ps
   * - Stage 1 flop centre from its pin along x, worst / over 10 um
     - 75.4 um / 56
     - 73.6 um / 63
     - 0.3 um / 0
   * - Stage 1 D pin from its pin (plan check), worst / over 5.4 um
     - 79.2 um / 142
     - 76.4 um / 131
     - 3.9 um / 0
   * - SLVT share
     - 7.2%
     - 8.7%
     - 7.3%
   * - Worst slew, SS
     - not recorded
     - 232 ps
     - 245 ps (``hold8160/Y``)
   * - Static drop, VDD / VSS
     - 1.53% / 2.07%
     - 1.60% / 2.05%
     - 1.60% / 2.26%
   * - Power of the top's own cells and macros, TT
     - 53.65 mW
     - 53.80 mW
     - 54.13 mW
   * - clock tree
     - 1.64 mW
     - 1.59 mW
     - 1.58 mW
   * - registers
     - 3.74 mW
     - 3.75 mW
     - 3.72 mW
   * - combinational
     - 5.21 mW
     - 5.39 mW
     - 5.75 mW
   * - macros (SRAMs with the assumed 20 mW)
     - 43.07 mW
     - 43.08 mW
     - 43.08 mW
   * - leakage, within the above
     - 1.06 mW
     - 1.06 mW
     - 1.06 mW
   * - Tiles, eight copies
     - 8 x 7.01 mW
     - 8 x 7.34 mW
     - 8 x 7.34 mW
   * - Power with the tiles
     - 109.69 mW
     - 112.56 mW
     - 112.88 mW

Power
-----

The top with its tiles takes 112.88 mW against 109.69 mW in release 1.0,
so the target of release 1.0's power is missed by 3.19 mW. Of the rise since
release 1.0, 2.71 mW is the tile's own (8 x 0.34 mW, from the larger setup
repair of release 1.1's tile), which is being mended in the tile's own
flow, and 0.48 mW is the top's. By cell class, the top's own cells differ
from release 1.1 as follows (instances of ``power/instances.tsv``):

- The 288 fill drivers (``INVx13_ASAP7_75t_SL``) take 2.06 mW against
  1.80 mW. Each stage 1 flop is now fixed, so repair leaves it at
  ``SDFHx1``, where release 1.1 had sized most loose flops to ``SDFHx2``,
  and the driver's input edge is slower.
- Repair's long-wire buffers on the load port's inputs take 0.38 mW against
  0.15 mW (202 buffers against 119), from the new synthesis and placement of
  the load engine, not from the fill bus.
- Setup rebuffers take 0.23 mW against 0.55 mW, and hold and delay cells
  0.54 mW against 0.79 mW.

The clock tree, the registers and leakage stay within 0.05 mW of release
1.1, and the macros take 43.08 mW in all three, 23.08 mW from their Liberty
views and 20 mW assumed. The top's own logic is about 11 mW of which the
fill bus (drivers and repeaters) is 2.8 mW, so the top alone cannot recover
3.2 mW without a change of function. No leakage or Vt recovery was made,
since leakage is 1.06 mW in all three and 1.03 mW of it is the SRAMs'.

We tried the fill flops at ``SDFHx2``, swapped in the placement script
before they are fixed. That changed the clock tree and the repairs, and
the ECO stage's timing read shift setup +41.8 ps (``rst_n`` to
``u_reg_bridge.wdata_hold_q[0]``) and hold at FF +12.1 ps, below the figures
of release 1.2, so we took it back without a sign-off run.

Drop
----

With the tiles in, VSS drop rose from 2.05% to 2.26% (limit 2.5%), at a
fill driver in the south strip (``_15556_`` at x 52.9, y 4.86 um), while
VDD stays at 1.60%. All 288 flops and their delay cells now stand under the
bus, below the drivers, where before 63 of them stood at the strip's ends,
and the drivers draw more, as above.

Flat timing
-----------

Flat setup at SS in functional mode fell to +8.5 ps (+16.1 ps in releases
1.0 to 1.2), inside ``u_tile_2``, from ``acc_q[1]`` to ``acc_q[30]`` of
column 15. The next tile is ``u_tile_4`` at +15.6 ps on the same path
(+16.1 ps in release 1.1), ``u_tile_5`` has +24.2 ps and ``u_tile_0``
+38.1 ps. The clock paths of ``u_tile_2`` and ``u_tile_5`` are alike to
within 4 ps. The difference is the tile's port buffer of ``dr_word[1]``
(``port_buffer804``), which drives both the output pin and the tile's own
adder on this path, so the top's wire on that pin slows an internal path
that the tile's timing view does not show. In ``u_tile_2`` that pin drives
101.8 um of wire straight to ``u_drain.words_q[33]``, where release 1.1
had 60.5 um to a delay cell. The buffer then takes 49.3 ps against
41.3 ps in ``u_tile_5`` (72.0 um to a buffer), and the adder after it
7 ps more. The drain flops stand where placement put them, and nothing in
the top's flow limits the load on a tile's output pins. A buffer at each
``dr_word`` pin of the tiles, or such a limit, is the fix that we did not
make in the time. Flat hold at FF is +13.5 ps and shift setup +53.5 ps.

Not checked
-----------

Of sign-off we ran ``slack``, ``electrical``, ``power`` and ``ir`` only. The
deck, routing, placement, equivalence, the benches and the other checks were
not run on this layout, nor were the view check and the hand-off views. The
project's checks that ran and passed on it are the plan check with its
moved-flop case, the spare check after placement (with its moved-spare case)
and after routing, the scan shift and four-state reset checks of the final
netlists (17,466 flops on seven chains), the SLVT share and flat timing.
The power and drop with the tiles in rest on a configuration outside the
repository, as above. Every figure that includes the SRAM macros is an
estimate, since they have a typical view only.
