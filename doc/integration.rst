Pollucite-MXU integration note
==============================

``mxu_top`` is placed once in each four-core cluster, 24 times on the die.
It contains eight copies of the hardened tile ``mxu_tile``, the eight SRAM
macros and the top's own logic, and it is handed over as a hard block with
the views below. Its ports and their behaviour are given in the interface
note (Pollucite-MXU interface), its structure and budgets in the
specification (Pollucite-MXU specification).

This note describes release 1.4, which holds two grades of the block. The
1.0 GHz grade is release 1.3's, in which both levels are laid out anew from
RTL that holds release 1.2's fix. Both levels are signed off (SIGNOFF PASS
in sign-off runs 7 and 8), and every view is written from the routed
databases of run 7, which run 8, sign-off run 10 and the release runs of
1.3 and 1.4 rebuilt byte for byte. Against releases 1.1 and 1.2 every view
of both levels changes, and the outline, the pins, the supply pins and the
bumps' model stay. The 1.2 GHz grade is described in its own section at the
end, with what differs for the parent.

Tables that say they are generated are written by
``make integration-figures`` (``make integration-figures-1g2`` for the
grade) from the views and reports of one run. For the 1.0 GHz grade they
and the figures written out below come from the build of sign-off run 7,
with the views written by ``make handoff`` on it.

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff``,
with a manifest (``MANIFEST``) that gives each file's size and SHA-256 sum.
No view is committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``mxu_top``
     - ``mxu_tile``
   * - GDS
     - ``mxu_top.gds``: the top's layout merged with the tile's GDS; the
       SRAM macros stay empty cells, since the kit has no layout for them
     - ``mxu_tile.gds``
   * - Abstract
     - ``mxu_top.lef``: outline, every signal pin on its edge and layer,
       the M9 supply straps as pins, M1 to M7 blocked over the whole block,
       M8 and M9 supply shapes as obstructions
     - ``mxu_tile.lef``: M1 to M6 blocked over the whole tile
   * - Timing
     - ``mxu_top_func_SS.lib``, ``_TT``, ``_FF`` and ``mxu_top_shift_*``:
       one model for each corner and mode
     - ``mxu_tile_SS.lib``, ``_TT``, ``_FF``
   * - Netlist
     - ``mxu_top.v``, with ``mxu_tile`` and the SRAM macros as cells
     - ``mxu_tile.v``
   * - Parasitics
     - ``mxu_top.spef``, for every corner
     - ``mxu_tile.spef``, for every corner
   * - Constraints
     - ``mxu_top_func.sdc``, ``mxu_top_shift.sdc``
     - ``mxu_tile_func.sdc``, ``mxu_tile_shift.sdc``
   * - Spare map
     - ``mxu_top_spares.tsv``: every spare cell and the 16 revision tie
       cells, with master, place, orientation and the net on each pin
     - ``mxu_tile_spares.tsv``: every spare cell of one tile

The kit has one set of extraction rules, so there is one extraction corner.
Sign-off writes ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` for each
level, and in the tile's sign-off run the three files have the same SHA-256
sum. Each level therefore hands over one SPEF, extracted by the flow with the
same rules and cut resistances, which serves SS, TT and FF.

Each timing model is written from the routed database with its parasitics,
in a session that has its own corner alone, because with several corners
loaded every view takes the slow clock-to-output delays. The view
constraints set no driving cell: the model would otherwise count the clock
port's driver into every arc. They carry the block's 5% derates, which go
into the setup and hold arcs. The clock-to-output arcs are written without
derates, and the parent's own 5% cell derate then applies to them, so the
parent must not derate the block's check arcs again. A functional model
holds ``scan_en`` and ``test_mode`` at 0 and has no arcs on them. The shift
model holds both at 1.

The tile's timing views are the ones that the top was laid out and signed
off with. They are written the same way, with the tile's 5% derates in
their setup and hold arcs.

The mode constraints are written from each routed database, so the register
that the port budgets count from is named in full and the files do not need
the sign-off command's SDC procedures.

Outline and pins
----------------

.. include:: integration/pins.rst

The core ports (command, load, drain and register ports, clocks, resets and
test pins) are on the west edge on M4 and M6, placed next to the units that
take them. They are not in bit order, so the parent's route to them follows
the pin positions in the abstract. ``scan_out[0]`` to ``scan_out[3]`` and
``scan_in[4]`` stand at the south end of the west edge, below the stack,
where the chains leave the last tile.

The fill bus passes through from the south edge to the north edge on M7, in
bit order from west to east, in nine groups of 32 bits. Bit n of
``fill_out`` stands exactly above bit n of ``fill_in``.

.. include:: integration/pins_fill.rst

The parent can route nothing over the block below M8. M8 carries the
block's own supply mesh. The parent's grid meets the M9 straps.

Supply
------

The block's supply pins are its vertical M9 straps, one of each rail in
every other gap of the fill bus. The pair at the west edge is 0.8 um wide
and ends at y = 304.8 um.

.. include:: integration/supply.rst

The static drop figures assume a bump of each rail every 50 um in both
directions, on grids centred on the die and offset from each other by
25 um. Each bump stands over the M9 strap of its rail nearest its grid
point, at most 10.24 um away, and is modelled as the points every 4 um along
that strap under a 16 um pad. The parent must place its bumps, or its own
straps, so that each M9 strap is fed at least as closely.

The current of each rail is the block's power at the workload over the
typical supply:

.. include:: integration/power.rst

The static drop limit is 3% of the supply on each rail, for the block and
the parent together. The specification shares 0.5% to the tile and 2.5% to
the top. The block's measured drop and what it leaves to the parent:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile's own drop
     - Top's drop
     - Block's drop
     - Left to the parent
   * - VDD
     - 0.36%
     - 1.50%
     - 1.86%
     - 1.14%
   * - VSS
     - 0.36%
     - 2.01%
     - 2.37%
     - 0.63%

These figures are from sign-off run 7 (``ir`` of both levels, worst rail of
the tile). The top's worst VDD point is at ``u_tile_0`` and its worst VSS
point in the south strip. Each level's own drop is within its share, so the
parent may add up to the figure in the last column on each rail.

Clocks
------

``clk`` and ``reg_clk`` enter on the west edge. The insertion delay from
each clock pin to the block's registers, as the timing views give it with an
ideal edge at the pin:

.. include:: integration/clocks.rst

The earliest ``clk`` registers are inside the tiles, which the top's tree
reaches first, and the latest are in the drain collection. The parent must
clock the registers that talk to the block so that their edge arrives as
late as the block's own registers, which means balancing its tree to the
block's clock pin plus the insertion delay above. The timing views hold
each port's own registers, so a parent timed with the views sees the exact
figure. The port budgets of the specification count from the mean arrival
at the top's registers, and sign-off holds the registers on port paths to
within 30 ps of that mean at every corner. A parent that plans with the
budgets alone must allow that 30 ps of skew and the block's 30 ps setup and
8 ps hold uncertainty. The mean arrival is measured with the SDC's BUFx2
driver on the clock pin: the flow's final report of the same layout gives
246.0 ps for ``clk`` at SS and 161.9 ps at FF, and 80.1 ps and 46.4 ps for
``reg_clk``.

``reg_clk`` is asynchronous to ``clk``. The register bridge carries every
crossing through two-flop synchronizers, so the parent has no timing
relation to keep between the two clocks.

Port budgets
------------

Every port is on ``clk`` but the register port and scan chain 4, which are
on ``reg_clk``. The budgets are the external delays that the block is
signed off against, counted from the mean clock arrival at the top's
registers, with a BUFx2 driver on each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``cmd_*``, ``ld_*``, ``dr_*``
     - func
     - 400, 0
     - 400, 0
   * - ``fill_in``, ``fill_out``
     - func
     - 550, 0
     - 500, 0
   * - ``reg_*``
     - func
     - 1,600, 0
     - 1,600, 0
   * - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_in[6:5]``,
       ``scan_out[6:5]``
     - func, shift
     - 400, 0
     - 400, 0
   * - ``scan_in[4]``, ``scan_out[4]``
     - func, shift
     - 1,600, 0
     - 1,600, 0
   * - ``rst_n``, ``reg_rst_n``
     - shift
     - 400, 0
     - none
   * - every other port
     - shift
     - as in func, at a 10 ns period
     - as in func

In functional mode ``rst_n`` and ``reg_rst_n`` go only to two-flop
synchronizers and are bounded to 1 ns from the pin, with no hold check.
``scan_en`` and ``test_mode`` are held at 0 in functional mode and at 1 in
shift mode.

Resets
------

Both resets are active low and asynchronous to their clocks. Each is taken
by two-flop synchronizers on every clock that uses it, and a domain enters
and leaves reset on the second rising edge of its clock that samples the
pin. The parent must keep both clocks running while a reset is low and hold
each reset low for at least its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles (32 ns)
     - command queue, engines, pipeline, drain buffer, accumulators,
       ``ERROR``, ``GROUPS``, ``COMMANDS``, the register bridge
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (32 ns)
     - ``SCRATCH``, the register bridge

While the compute
domain is in reset, ``cmd_ready``, ``ld_ready`` and ``dr_valid`` are 0, and
while the register domain is in reset, ``reg_ack`` is 0. The fill bus
passes through both resets. With ``test_mode`` at 1 both reset pins act on
the logic directly, without synchronizers.

Scan
----

The chain lengths are those of the stitching reports of the final layout.

.. include:: integration/scan.rst

Chains 0 to 3 run from their ports through ``u_tile_0`` to ``u_tile_7`` in
stack order, with no top register on the way, so each is eight tile chains
of 420 or 421 flops. The top's own registers are on chains 4 to 6: chain 4
holds the ``reg_clk`` registers, and chains 5 and 6 share the ``clk``
registers, the west half on chain 5. No chain is longer than a chain
through the stack, and no chain mixes clocks. Shift runs both clocks at
100 MHz with ``scan_en`` and ``test_mode`` at 1, and every clock gate is
open while ``scan_en`` is 1. The kit's scan flops have an inverted output
only, so each flop inverts the data that it passes on.

In release 1.3 chains 4 to 6 hold 110, 1,946 and 1,946 flops, against 109,
1,945 and 1,944 in release 1.1 and 110, 1,947 and 1,945 in release 1.2,
since the RTL now holds ``empty_drain_q``, ``computed_q`` and bit 1 of the
held write data in both domains. Each of the three has an even number of
flops, so it passes its data uninverted from scan input to scan output,
and a tester's description of the earlier chains does not hold for them.
The tile chains are unchanged.

Power
-----

Power at the workload is sign-off's, at the typical corner, with the
activity of the testbench's ``workload`` run (see the table under Supply).
The SRAM macros have a typical view only, and their power adds the 3 mW of
each 256x128 macro and 1 mW of each 256x32 that the specification assumes,
so every figure that includes them is an estimate.

Leakage at each corner comes from a session for each level and corner with
that corner's Liberty and the routed parasitics (``make leakage``), since
sign-off gives power at the typical corner only. The block's figure is the
top's own cells and macros plus eight tiles. The SRAM macros' leakage is
that of their typical view at every corner.

.. include:: integration/leakage.rst

The cluster's leakage budget is kept by the limit of 28% SLVT cells on each
level, which both levels meet. The SLVT cells are a small share of the
cells but most of their leakage, and the block's leakage is set by the
SRAM macros' estimate.

View check
----------

``make check-views`` loads the top's abstract and functional timing view in
a fresh session with a small parent netlist (a register on each side of one
``mxu_top`` for the command, load, drain, fill and register ports). It times
the ten register paths at each corner, sets the same external paths up at
the ports of the routed block with its parasitics and the same constraints,
and compares the slacks. It fails when a port of the block is missing from
either view or stands elsewhere in the abstract, when the view times no
path, or when the view's slack is more than 3 ps better or 15 ps worse than
the block's. The model takes an input's worst data arrival and its
registers' earliest clock separately, so its setup and hold arcs can be
worse than the block's by up to the skew among those registers.

.. include:: integration/view_check.rst

``make check-views-faults`` runs the check on an abstract with
``cmd_valid`` moved by 1.08 um and on a slow view without the setup arc of
``cmd_valid``, and both fail. The check is not part of CI.

Spares and layout revision
--------------------------

The block is ready for a fix in the metal and via layers alone (M1 to M9,
V1 to V8). Each tile carries 16 clusters of 15 spare cells and the top 22,
fixed in place, with every input on the cluster's own tie and every output
open. The spare maps give each cell's place in its level's coordinates, a
tile's relative to its own origin. A fix leaves the outline, the pins, the
supply pins and every layer below M1 as they are, so the parent's
floorplan and grid need no change. It does change the block's GDS,
netlist, parasitics and timing views, which the fix's own run writes
again.

Bits 15:8 of ``ID`` hold the layout revision: the base-layer revision in
bits 15:12 and the metal revision in bits 11:8. ``ID`` reads 0x4D58_3010
(base-layer revision 3), and 0x4D58_4010 in the 1.2 GHz grade (base-layer
revision 4). The table below also gives the earlier layouts. Its 16 tie
cells stand in one row of the north band, from x 16.092 um at y 400.14 um,
beside the register port.

``ERROR.empty_drain`` exists in release 1.2 and in every later release, so
software that needs it can test for a base-layer revision above 0 or a
metal revision of 1 or more. The interface note gives its rule.

.. list-table::
   :header-rows: 1

   * - Register
     - Releases 1.0 and 1.1
     - Release 1.2
     - Releases 1.3 and 1.4
     - 1.2 GHz grade, release 1.4
     - Release 1.5
     - 1.2 GHz grade, release 1.5
   * - ``ID``
     - 0x4D58_0010
     - 0x4D58_0110
     - 0x4D58_1010
     - 0x4D58_2010
     - 0x4D58_3010
     - 0x4D58_4010
   * - ``ERROR`` bit 1
     - reads 0, writes ignored
     - ``empty_drain``
     - ``empty_drain``, as in 1.2
     - ``empty_drain``, as in 1.2
     - ``empty_drain``, as in 1.2
     - ``empty_drain``, as in 1.2

Release 1.2's top was release 1.1's top with a metal fix, built from commit
d74d215 with its own views. Release 1.3 carries the same function in the
RTL, and both levels are laid out anew from it, so every view of both
levels changes against releases 1.1 and 1.2. The outline,
the pins and their order, the supply pins and the bumps' model are those of
release 1.1. No spare cell is used.

Sign-off status
---------------

Sign-off run 7 gave SIGNOFF PASS for both levels, with these margins:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxu_tile``
     - ``mxu_top``
   * - Worst setup slack, SS
     - +25.0 ps
     - +135.5 ps functional, +78.8 ps shift
   * - Worst hold slack, FF
     - +13.0 ps
     - +15.6 ps
   * - Flat timing of the hierarchy, setup SS and hold FF
     - within the top's figure
     - +16.4 ps and +14.0 ps
   * - Static IR drop, worst rail
     - 0.36%
     - 2.01%
   * - Power at the workload, TT
     - 6.874 mW
     - 108.58 mW with the tiles

The DRC deck ran on a draw of the top's windows, as the sign-off command
draws them. Every figure that includes the SRAM macros rests on their
typical-only view and is an estimate.

1.2 GHz grade
-------------

Release 1.4 adds the 1.2 GHz grade. It is handed over as a separate block,
built from the same modules with the define ``MXU_GRADE_1G2``. Its levels
are ``mxu_top_1g2`` and ``mxu_tile_1g2``, while every module, instance,
port, clock and mode keeps its name, so the block's cell is still
``mxu_top`` and its tile ``mxu_tile``. ``make handoff-1g2`` writes the
grade's views into ``build/handoff_1g2``, with the same file names and
kinds of view as ``build/handoff`` and a manifest of its own, which equals
``runs/release_1_4_1g2.manifest``. The views are written from the routed
databases of sign-off run 10 (commit 0ad6710), which the release run
rebuilt byte for byte. The 1.0 GHz views are still those of release 1.3.

What differs for the parent
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``clk`` runs at 0.833 ns. ``reg_clk`` (4.0 ns) and scan shift (10 ns) are
  unchanged.
* The port budgets are the same absolute delays as under Port budgets,
  because they stand for the parent's wire and logic. The shorter cycle is
  taken inside the block.
* The minimum of ``rst_n`` is still 32 ``clk`` cycles, which is 26.7 ns at
  0.833 ns. That of ``reg_rst_n`` is 8 ``reg_clk`` cycles (32 ns). The reset
  pins and the register bridge keep their 1.0 ns bound.
* ``ID`` reads 0x4D58_4010.
* The pipeline has one stage more (7 cycles from bank read to accumulator
  update), so each drain beat leaves one cycle later after its shift. The
  interface note (1.2 GHz grade) gives these figures.
* The outline is 133.866 x 397.980 um (tile 106.704 x 31.590 um), so the
  pin positions differ from release 1.3's. The pin edges, the fill bus's
  pass-through in bit order on M7 and the supply pins on M9 follow the
  rules above, with VDD on the westmost M9 strap where release 1.3 has VSS.
  The bumps' model is the one above over the grade's straps
  (``signoff/mxu_top_1g2_bumps.toml``).
* The block draws 141.43 mW at the workload against 108.58 mW, and its
  current per rail rises in proportion, so the parent's grid must feed each
  strap as closely as the bump model does.

Views and tables
~~~~~~~~~~~~~~~~

The tables below are generated by ``make integration-figures-1g2`` from the
grade's hand-off views and the reports of sign-off run 10's build.

.. include:: integration_1g2/pins.rst

.. include:: integration_1g2/pins_fill.rst

.. include:: integration_1g2/supply.rst

The insertion delay from each clock pin to the block's registers, as the
timing views give it with an ideal edge at the pin:

.. include:: integration_1g2/clocks.rst

Power at the workload, at TT, with the SRAM macros at 3.6 mW for each
256x128 macro and 1.2 mW for each 256x32 (the same energy per access at
1.2 times the rate), so every figure that includes them is an estimate:

.. include:: integration_1g2/power.rst

Leakage at each corner, from a session for each level and corner:

.. include:: integration_1g2/leakage.rst

The scan chains of the grade's final layout:

.. include:: integration_1g2/scan.rst

The view check of the grade top's abstract and functional timing view
against its routed block, as under View check:

.. include:: integration_1g2/view_check.rst

Timing views per corner
~~~~~~~~~~~~~~~~~~~~~~~

Each of the grade's timing views is written in a session with its own
corner alone, as for release 1.3. The tile's views give a clock-to-output
delay of 237.3 ps at SS, 171.2 ps at TT and 133.9 ps at FF on the first arc
of ``mxu_tile_*.lib`` at its least load, so the fast view carries the fast
corner's delays.

Drop against the supply limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail for the block and the parent
together, shared 0.5% to the tile and 2.5% to the top, as in release 1.3.
Sign-off run 10 measured:

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile's own drop
     - Top's drop
     - Block's drop
     - Left to the parent
   * - VDD
     - 0.31%
     - 2.23%
     - 2.54%
     - 0.46%
   * - VSS
     - 0.27%
     - 2.45%
     - 2.73%
     - 0.27%

The block's drop adds the tile's worst point to the top's worst point. The
top's worst points stand in the south strip (x 59.8 and 69.2 um, y 4.6 and
4.9 um), away from every tile, and the tile's own worst points are at its
clock buffers, so the sum is an upper bound. The top's VSS drop is within
its 2.5% share but above the specification's 2.3% aim, so the grade leaves
the parent 0.27% on VSS against 0.63% in release 1.3, and the parent's grid
and bumps must feed the M9 straps at least as closely as the bump model.

Reset pins in scan test
~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1 both reset pins act on the logic directly, so their
paths are timed in shift mode. Every path from ``rst_n`` or ``reg_rst_n``
is bounded by 1.0 ns, counted from the ``clk`` (or ``reg_clk``) edge as the
block's registers see it, and the pin's 400 ps budget is part of that
1.0 ns. The grade's worst such path, ``rst_n`` through the register bridge's
test-mode bypass to ``u_regs.rdata_q``, meets the bound with +3.2 ps at SS
(sign-off run 10, ``runs/grade_7_shift_reset.rst``). A tester must
therefore:

* hold ``rst_n`` and ``reg_rst_n`` at 1 through every shift and capture
  cycle of a pattern that does not test the resets;
* in a pattern that changes a reset pin, change it no later than 400 ps
  after the edge of its own clock, as the parent's budget allows, and apply
  no capture edge of either clock within 1.0 ns of that edge;
* keep ``test_mode`` at 1 and ``scan_en`` steady while a reset pin changes.

Release 1.3's top keeps +78.8 ps on the same bound.

Flat timing and its port reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat check times the top with its eight tiles as modules on both
levels' final wires. Its hold at FF reads +5.3 ps on the fill inputs in
sign-off run 10, where the top's sign-off reads +8.9 ps. The difference is
the port budgets' reference: the top's constraints count each budget from
the register nearest the mean clock arrival over every register of the
design that they are read into. In the top's sign-off that design holds the
top's own registers and the tiles as timing views, and the reference at FF
is ``u_load.high_q[227]`` at 194.3 ps. In the flat check it holds the
tiles' registers as well, and the reference falls at 190.8 ps, so every
input's hold reads 3.5 ps less. A parent that times the block flat, with
the block's own constraints, sees the same, and a parent that times it
through the views sees the top's sign-off figure.

Sign-off status
~~~~~~~~~~~~~~~

Sign-off run 10 and release 1.4's release run (b0395ff) gave SIGNOFF PASS
at both grade levels with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxu_top_1g2``
     - ``mxu_tile_1g2``
   * - Worst setup slack, SS
     - +12.9 ps functional, +3.2 ps shift
     - +21.4 ps
   * - Worst hold slack, FF
     - +8.9 ps
     - +12.0 ps
   * - Flat timing, setup SS and hold FF
     - +16.8 ps functional, +7.4 ps shift, hold +5.3 ps
     - within the top's figure
   * - Static IR drop, worst rail
     - 2.45% (VSS)
     - 0.31% (VDD)
   * - Power at the workload, TT
     - 141.43 mW with the tiles
     - 9.616 mW
