Top run 9: the new tile, fill flop size and the register bridge
================================================================

We rebuilt the top of top run 8 on the tile of tile run 5, whose views read
each B feedthrough about 12 ps slower in the layout timer and whose power at
the workload is 7.068 mW. Every step was built with ``make top THREADS=6``
(``THREADS=4`` from routing on) and judged with
``signoff run signoff/mxu_top.toml --only slack,electrical,power,ir`` and
``make flat-timing``.

The rebuild on the new tile alone gave func setup +128.5 ps, hold at FF
+16.9 ps and flat hold +13.5 ps, but shift setup fell to +45.9 ps, below
release 1.2's +65.6 ps. The power and drop of that step were not measured,
because the top's power check reads the tile's own sign-off report, which
the build did not hold yet.

Fill drivers
------------

Of the top's own power, the combinational group took 5.75 mW in top run 8
against 5.21 mW in release 1.0. By instance (``power/instances.tsv``):

- The 288 fill drivers (``INVx13_ASAP7_75t_SL``) took 0.786 mW of internal
  power against 0.538 mW in release 1.0, and the same 1.26 mW of switching
  power. Each is driven by its stage 1 flop alone, which placement fixes and
  repair therefore leaves at ``SDFHx1``, while release 1.0's repair sized
  267 of these flops to ``SDFHx2`` to ``SDFHx4``. The slower input edge
  costs the driver's internal power.
- The load port's long-wire buffers (``max_length``, ``rebuffer`` and
  ``load_slew`` behind ``ld_data``) took 0.61 mW against 0.08 mW. The first
  registers of ``ld_data`` (``u_load.high_q``, ``u_load.low_q``) stand a
  median of 78 um from their pins (71 um in this run), against 40.6 um in
  release 1.0, and 312 of 512 beyond 60 um (140 in release 1.0).
- Buffers behind the top's own inverters (``load_slew``) took 0.65 mW
  against 0.76 mW.

The routing stage now sizes every stage 1 flop up to ``SDFHx2`` in place,
before global routing, once the clock tree and its repairs are done. The
room of ``SDFHx4`` that placement keeps beside each flop takes the larger
cell, and the legalizer moves what stands in it. The drivers' internal power
fell to 0.507 mW, and the flops took 0.023 mW more. The stage 1 D pins stay
within 3.89 um of their pins on the final DEF.

Register bridge
---------------

Shift setup at SS fell on the reset's bounded path of 1 ns::

    slack  max  setup  0.045368  u_reg_bridge.addr_hold_q[2]$_DFFE_PP_/D  rst_n
    slack  min  hold   0.032703  u_reg_bridge.addr_hold_q[2]$_DFFE_PP_/D  reg_addr[2]

The register port's inputs and the reset reach the bridge's hold registers
through one mux, and hold repair at the clock tree and at routing put an
``HB1xp67`` each after that mux, for ``reg_addr[2]`` at FF. The routing stage
times functional mode alone, so it did not see that the same cells delay
the reset path in shift mode. After detailed routing, the routing stage now
takes delay cells out between that mux and each hold register, the slowest
first, while the register keeps 20 ps of hold at FF, the aim of its hold
repair. It took out one cell (``hold5919``). Sign-off then reads +74.5 ps
of shift setup on that path and +21.3 ps of hold at FF.

Results
-------

Top run 8 is that run's record, with release 1.1's tile. Power with the
tiles is the top's ``--only power`` figure plus eight times the tile's
7.068 mW from ``signoff run signoff/mxu_tile.toml --only power``. The drop
with the tiles comes from ``signoff run`` on a configuration outside the
repository that includes ``signoff/mxu_top.toml`` and sets
``power.macro_mw`` of ``mxu_tile`` to 7.0682, as in top run 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Top run 8
     - New tile alone
     - And flops at SDFHx2
     - And the bridge cell out
   * - Setup SS, func / shift
     - +122.0 / +65.6 ps (release 1.2)
     - +133.8 / +67.0 ps
     - +128.5 / +45.9 ps
     - +136.0 / +45.4 ps
     - +136.0 / +74.5 ps
   * - Hold FF
     - +12.6 ps
     - +13.1 ps
     - +16.9 ps
     - +15.1 ps
     - +15.1 ps
   * - Flat timing, setup SS func / shift, hold FF
     - +16.1 ps func, hold +12.8 ps
     - +8.5 / +53.5 ps, +13.5 ps
     - +14.3 / +45.0 ps, +13.5 ps
     - +14.3 / +44.2 ps, +13.5 ps
     - +14.3 / +73.7 ps, +13.5 ps
   * - Power of the top's own cells and macros, TT
     - 53.65 mW (release 1.0)
     - 54.13 mW
     - not measured
     - not measured
     - 53.77 mW
   * - clock / registers / combinational / macros
     - 1.64 / 3.74 / 5.21 / 43.07 mW
     - 1.58 / 3.72 / 5.75 / 43.08 mW
     -
     -
     - 1.61 / 3.72 / 5.37 / 43.07 mW
   * - Power with the tiles
     - 109.69 mW (release 1.0)
     - 112.88 mW
     -
     -
     - 110.31 mW
   * - Static drop with the tiles, VDD / VSS
     - 2.5%, release 1.2 1.60% / 2.05%
     - 1.60% / 2.26%
     -
     -
     - 1.57% / 2.02%
   * - Static drop without the tiles, VDD / VSS
     -
     - 1.35% / 1.87%
     -
     -
     - 1.54% / 1.64%

The final layout has 15,785 placed cells and 2,507.5 um2 of standard-cell
area (taps left out), 55.95% utilization after routing, 8.6% SLVT
(1,359 cells), spares at 1.52% of the area, and a worst slew of 255 ps at
SS. The plan check, its moved-flop case, the spare checks after placement
and routing, and the scan shift and four-state reset checks of the final
netlists (17,466 flops on seven chains) passed.

Flat timing
-----------

The setup miss of top run 8 in ``u_tile_2`` is gone on this build: the path
from ``acc_q[1]`` to ``acc_q[30]`` of column 15 has +29.9 ps there and
+28.3 ps in ``u_tile_5``. The worst flat setup, +14.3 ps, is now a path
inside every tile alike, from ``g_column[4]`` ``operand_a1_q[1]`` to
``product1_q[14]``, which the tile's own sign-off reads at +26.6 ps and
flat timing 12.3 ps lower. It runs from the operand gate's clock branch to
the product gate's, which part inside the tile. The +16.1 ps of earlier
releases was also a path inside the tiles, so this miss is the tile's and
is not mended at the top.

The B broadcast has +211.8 ps at SS in flat timing, from
``u_feed.g_feeder[0].g_row[0].feeder_q[16]`` through the seven feedthroughs
to ``u_tile_7`` ``g_column[2]`` ``operand_b0_q[0]``. Each feedthrough takes
39.1 to 40.4 ps, and the first 58.6 ps with the top's wire from the feeder.

Drop
----

VSS stays worst at a fill driver in the south strip (``_15555_`` at
x 52.9, y 4.86 um), at 14.1 mV (2.02%) with the tiles and 11.5 mV (1.64%)
without. The nearest VSS bumps stand at y 20.4 um and x 27.8 and 89.2 um,
so the strip's current runs north on M9 to them, while VDD has bumps at
y 3.4 to 11.4 um over the strip. With the tiles in, ``u_tile_7``'s node at
(53.4, 22.7) is 10.7 mV up on VSS and lifts the strip by about 2.6 mV. The
rise of top run 8 came from the strip's own current: every stage 1 flop and
its delay cells stand under the drivers, and the drivers drew more. With
the drivers' 0.28 mW less, the strip's own drop fell from 1.87% to 1.64%,
and the drop with the tiles is back below release 1.2's. The grid was not
changed. VDD is now worst at a clock buffer in the fill repeater rows
(``clkbuf_4_2__f_clk`` at x 101.6, y 294.6 um), 1.54% without the tiles and
1.57% with them, where top run 8 had 1.35% at a fill driver.

Open
----

- Power with the tiles is 110.31 mW against 109.69 mW. The tile accounts for
  0.50 mW (8 x 0.063 mW over release 1.0's 7.005 mW) and the top's own cells
  for 0.12 mW. The load port's long-wire buffers (0.30 mW in ``max_length``
  alone, 161 of the 203) come from the placement of the ``ld_data``
  registers, which this run did not change. A leakage recovery of the top
  would gain nothing at TT, where its cells leak about 0.03 mW of the
  1.06 mW, the rest being the SRAMs'.
- Flat setup is +14.3 ps against +16.1 ps, inside the tile as above.
- The worst slew at SS is 255 ps against 245 ps, at ``fill_repeater_11/A``.
  The flow's fill report reads that run at 221.8 ps with 40.9 fF of wire and
  14.8 fF of coupling, 6.8 fF of it to a row operand net of a tile
  (``_09450_``), against 199.5 ps, 37.3 fF and 10.5 fF in top run 8. The
  limit is 320 ps.
- Not run: the deck, routing, placement, equivalence, the benches, the
  goals and the other sign-off checks, the view check and the hand-off
  views. Every figure that includes the SRAM macros is an estimate, since
  they have a typical view only.
