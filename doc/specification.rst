Pollucite-MXU specification
===========================

Pollucite-MXU is the outer-product unit of a server CPU's matrix extension.
One unit serves a four-core cluster. It computes C += A x B, where A is
signed INT8 and 2:4 sparse along the reduction dimension, B is dense signed
INT8 and C is an 8 x ``COLUMNS`` block of 32-bit accumulators that wrap
modulo 2^32. In every cycle it takes one compressed group of A for each of
the eight output rows and multiplies it against four rows of B, which gives
2 x 8 x ``COLUMNS`` multiplies a cycle (256 at ``COLUMNS`` = 16).

The unit is built in ASAP7 at 1.0 GHz as eight copies of one hardened tile,
``mxu_tile``, under the top level ``mxu_top``. The top holds the buffers in
eight SRAM macros, the feeders, the command and load control, the drain
collection, the register block and the 288-bit fill bus that passes through
from the L2 to the core. A second speed grade runs the same design at
1.2 GHz (1.2 GHz grade).

The ports, command encoding, beat formats, register map and ordering rules
are given in the interface note (Pollucite-MXU interface). This note gives
the structure, the pipeline, the clocks and resets, the floorplan and the
budgets that the implementation follows.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``mxu_cmd``
     - clk
     - Command queue of four, decode, conflict checks, dispatch to the
       two engines, compute-domain registers
   * - ``mxu_load``
     - clk
     - Load engine: load port register stage, bank write addresses and
       enables, ``ld_ready``
   * - ``mxu_seq``
     - clk
     - Compute engine: issue slots, bank read addresses, pipeline valid
       and shift flags, drain capture, ``GROUPS``
   * - ``mxu_feed``
     - clk
     - Row launch registers (edge 1) and B feeder registers (edge 3)
   * - ``mxu_drain``
     - clk
     - Collection of the eight 16-bit tile streams, beat assembly, skid
       buffer, drain port
   * - ``mxu_fill``
     - clk
     - One 288-bit register stage, placed twice (south and north)
   * - ``mxu_regs``
     - reg_clk
     - Register port, ``ID`` and ``SCRATCH``, and the eight metal revision
       bits of ``ID`` (``mxu_revision_bit``, a tie-high and a tie-low cell
       each)
   * - ``mxu_reg_bridge``
     - both
     - Request and acknowledge toggles between the register block and the
       compute domain
   * - ``mxu_tile`` (x 8)
     - clk
     - One output row: ``mxu_tile_row`` and ``COLUMNS`` x ``mxu_column``
   * - ``mxu_sram_256x128``, ``mxu_sram_256x32``, ``mxu_clock_gate``,
       ``mxu_sync``, ``mxu_reset_sync``
     - any
     - Wrappers of the SRAM macros, the integrated clock gate and the
       synchronizers

Buffers
-------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word
     - Use
   * - ``u_sram_a_values_0``, ``_1``
     - ``fakeram_256x128``
     - 8 rows x (v1, v0), row m at ``[16m+15:16m]``
     - A values, bank 0 and 1
   * - ``u_sram_a_indices_0``, ``_1``
     - ``fakeram7_256x32``
     - 8 rows x (i1, i0), row m at ``[4m+3:4m]``
     - A indices, paired with the value bank of the same number
   * - ``u_sram_b_0`` to ``_3``
     - ``fakeram_256x128``
     - ``COLUMNS`` x 8 bits, column n at ``[8n+7:8n]``
     - B row 4g+r in bank r, kept across commands

The address of every bank is the group number. The macros are single port,
so a bank is read or written in a cycle, never both. The compute engine
reads one A bank pair while the load engine writes the other. A B reload
stops computation for as many cycles as it has beats. Each macro sits
behind a wrapper that holds its chip enable low while ``scan_en`` is 1.

The kit gives these macros a typical Liberty view only (218 ps clock to
output, 50 ps setup and hold), so every timing figure that rests on them is
an estimate, and sign-off derates them by 10%.

Pipeline
--------

Edges are counted from the rising edge at which the A banks are read.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
   * - -1
     - slot issued: A bank address and enable registered
     - ``mxu_seq``
   * - 0
     - A value and index banks read
     - macros
   * - 1
     - row operands and the slot's valid and shift flags registered
     - ``mxu_feed``
   * - 2
     - row operands registered at the tile's west edge; B banks read
     - tile, macros
   * - 3
     - one-hot index copies, values, flags and reset registered once per
       group of four columns; B registered in the feeders
     - tile, ``mxu_feed``
   * - 4
     - B crosses the stack, is selected by the copies and registered with
       the A values as each column's operands
     - tile
   * - 5
     - two products registered in every column
     - tile
   * - 6
     - accumulator updated with both products, or shifted by 16 bits
     - tile

A bank read to accumulator update takes 6 cycles, inside the limit of 8.
The feeder-to-operand path crosses all eight tiles in one cycle, because B
is not registered inside the tiles. It is the path that the tile's
feedthrough and the stack's height are planned around.

A drain shift travels down the same pipeline as a group, so it reaches the
accumulators after every earlier group and before every later one. The
drain collection samples the eight ``dr_word`` streams at edge 6 of each
shift. Two shifts give the eight accumulators of one column, which leave as
two beats.

Engines
-------

The command queue dispatches to the two engines in order within each
engine. A command waits only for its engine and for earlier commands of the
other engine that it conflicts with, as the interface note lists. Once a
``COMPUTE`` has issued its first group, nothing stops it, so its last A and
B reads are known from its counter. Conflicts are judged at the bank ports
with this look-ahead:

* ``ld_ready`` for a ``LOAD_A`` to bank p rises in the cycle of the last
  read of bank p by an earlier ``COMPUTE``. The beat taken in that cycle is
  written in the next one.
* A ``COMPUTE`` on bank p reads A for its first group in the cycle after
  the write of the last beat of an earlier ``LOAD_A`` to bank p.
* B reads trail A reads by two cycles. ``ld_ready`` for a ``LOAD_B`` rises
  in the cycle of the last B read of an earlier ``COMPUTE``, and a later
  ``COMPUTE`` reads A for its first group two cycles before the cycle after
  the last B write.

A ``DRAIN`` issues a shift only when the drain buffer has room for the beat
of every shift in flight, so a shift, once issued, is never stopped by
``dr_ready``.

Each command records, when it is taken, how many commands of the other
engine it must wait for, and counts them down on release signals that are
judged at the bank ports. The queue holds four commands besides the one
that each engine runs.

A ``COMPUTE`` behind a ``LOAD_B`` must read A for its first group in the
cycle in which the load takes its last beat, which cannot be known a cycle
ahead because ``ld_valid`` can stall the load. The first group is therefore
issued speculatively in the cycle before and cancelled if that beat does
not arrive. A cancelled slot reads the A banks only. It reads no B row,
launches no ``op_valid`` and is not counted in ``GROUPS``. The beat can
come from a ``LOAD_B`` that is already running or waiting for an earlier
``COMPUTE``, or from a one-beat ``LOAD_B`` that the load engine takes on
the last beat of the load before it, unless that load writes the A bank
that the group reads. An early group 0 is decided in the cycle in which the
``LOAD_B`` takes its last beat and cannot be cancelled after it, so the
command behind such a ``COMPUTE`` of one group is taken in that cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Timing
   * - ``COMPUTE`` taken in cycle c with the compute engine idle
     - first A read at the end of cycle c+3 if the command before it
       decides its last slot in cycle c+1, and at the end of cycle c+4 if
       it decided in cycle c or earlier
   * - Load command taken in cycle c with the load engine free
     - ``ld_ready`` high in cycle c+2
   * - Load beat taken in cycle t
     - written in cycle t+1
   * - Shift slot 2j, drain buffer empty
     - ``dr_word`` sampled at edge 6, beat 2j on ``dr_data`` after edge 8,
       beat 2j+1 one edge later

The drain buffer holds 11 beats (an output register and five entries of two
beats) with 11 credits, behind a 128-bit capture register and a 128-bit
register for the low halves. Eleven credits cover the eight cycles from a
shift's issue to its beat on ``dr_data``, so a drain with ``dr_ready`` held
at 1 never waits for a credit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 1.0 ns (10 ns in scan shift)
     - the eight tiles, every top register, the eight macros
   * - ``reg_clk``
     - 4.0 ns (10 ns in scan shift), asynchronous to ``clk``
     - ``mxu_regs``, the register end of the bridge

The top's ``clk`` tree is balanced against each tile's insertion delay from
its timing views. The macros hang on the register tree rather than a tree of
their own. Clock gates (``ICGx1_ASAP7_75t_R`` behind ``mxu_clock_gate``, test
enable on ``scan_en``) stop the operand, product and accumulator registers
of each group of four columns when no group or shift is at that stage, and
the feeders and the load register when they are idle. Every gate's enable
includes its domain's reset, so each gated register takes its reset value.

Resets
------

``rst_n`` and ``reg_rst_n`` are sampled by two-flop synchronizers on their
own clock, which take both the assertion and the release on the clock. A
domain is in reset from the second edge that samples its pin low to the
second edge that samples it high. The port handshakes are gated by the
registered synchronizer output, so ``cmd_ready``, ``ld_ready``, ``dr_valid``
and ``reg_ack`` change only after a clock edge, and none of them is 1 while
the logic behind it is in reset. With ``test_mode`` at 1 the pins act on
the logic directly.

All registers but the synchronizers have synchronous resets, because the
kit's scan flops have no asynchronous clear. The compute reset reaches each
tile through a register stage at the tile's west edge and a copy for each
group of four columns.

The register bridge has an end in each domain. Each end is in reset while
either reset pin is low, through a synchronizer of its own pin and one of
the other pin, both on its own clock. The ends therefore enter and leave
reset at different times. The only toggle change that a reset causes is
the clearing of the resetting end's own toggle, which happens no earlier
than the third edge of that end's clock after the pin falls. The other end
sees the same pin through two stages of its own and the cleared toggle
through two stages as well, so it is in reset no later than the edge after
which the cleared toggle arrives. Each end acts on toggles only while it is
out of reset, so a cleared toggle is never taken for a request or an
acknowledge, and both ends leave reset with both toggles at 0. At 1 ns and
4 ns the cleared toggle has crossed within 19 ns of the pin, with one extra
edge allowed in each synchronizer for metastability, which is inside the
32 ns minimum of either reset. The done strobe is also gated by the reset,
which adds one ``reg_clk`` edge of margin.

``mxu_regs`` keeps the state of the access that it serves. An access that
the bridge dropped in a reset leaves ``mxu_regs`` waiting with the bridge
idle and no done strobe, so it starts the access again from the held
``reg_req`` and acknowledges it exactly once.

The minimum reset lengths are 32 ``clk`` cycles for ``rst_n`` and 8
``reg_clk`` cycles for ``reg_rst_n``. Both are 32 ns. The longer of the two
needs comes from the bridge: the other domain's synchronizer must sample
the pin low on at least two edges after a possible metastable first one,
which takes three ``reg_clk`` cycles (12 ns) for ``rst_n`` and three
``clk`` cycles for ``reg_rst_n``. The compute domain needs two cycles for
its synchronizer, two more for the reset stages of the tiles and one to
clear the registers, well inside 32.

Scan
----

Every register but the synchronizer stages is swapped to ``SDFHx1`` after
the floorplan and stitched by location after the first global placement.
The tile has four chains, on its north and south edges at matching
positions. At the top, chains 0 to 3 run from their ports through
``u_tile_0`` to ``u_tile_7`` in stack order, exactly as the RTL connects
them, with no top register on the way. The top's own registers have chains
of their own between ``scan_in[6:4]`` and ``scan_out[6:4]``, which the RTL
declares with their outputs tied low. Chain 4 holds the ``reg_clk``
registers. The stitching shares the ``clk`` registers between chains 5 and
6 by x, the west half on chain 5, so that neither is longer than a chain
through the stack and no chain mixes clocks. Every clock gate
(``mxu_clock_gate``) has its ``SE`` pin on ``scan_en``, so every gate is
open during shift, which the gate-level scan shift check covers by
shifting through every chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Flops
   * - 0 to 2
     - ``clk``
     - tile chains 0 to 2 of ``u_tile_0`` to ``u_tile_7``
     - 3,368 (8 x 421)
   * - 3
     - ``clk``
     - tile chain 3 of ``u_tile_0`` to ``u_tile_7``
     - 3,360 (8 x 420)
   * - 4
     - ``reg_clk``
     - ``mxu_regs`` and the register end of the bridge
     - 109
   * - 5
     - ``clk``
     - the top's west half
     - 1,945
   * - 6
     - ``clk``
     - the top's east half
     - 1,944

The lengths are those of the stitching reports of the placed tile and top,
and the scan check (``tests/scan/chain_plan.tcl``) reads them from those
reports rather than from this table.
The top's own chains follow the netlist's register count, so a change of
the top's logic moves them. Synchronizer stages stay out of the chains, so
no chain can end on a first stage. In scan shift both clocks run at
100 MHz, and ``scan_en`` and ``test_mode`` are 1.

The top's own chains have ports of their own because the sign-off
equivalence check takes inserted scan at ports only. With the top's
registers stitched ahead of the stack, it compared the rewired tile inputs
in functional mode and failed::

    fail macros: 4 of 5248 macro inputs differ from the synthesised netlist:
    u_tile_0/scan_in[0], u_tile_0/scan_in[1], u_tile_0/scan_in[2],
    u_tile_0/scan_in[3]

Floorplan
---------

Tile
~~~~

The tile is wide and short, about 3:1, with its ``COLUMNS`` column slices
ordered west to east. Its outline is sized so that its cells fill 58% of
the tile core after the scan swap. The placement script fixes each column's
operand, product and accumulator registers in bit-ordered slices, and the
placer fits the remaining logic around them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``b_in``
     - north, over the column slice that reads them
     - M5
   * - ``b_out``, ``scan_out``
     - south, at the x of their ``b_in`` or ``scan_in`` within one track
     - M5
   * - ``scan_in``
     - north
     - M5
   * - ``clk``, ``rst_n``, ``op_*``, ``scan_en``
     - west
     - M4, M6
   * - ``dr_word``
     - east
     - M4, M6

The tile routes on M1 to M6 and has its supply pins on M6.

Top
~~~

North to south, the top holds a north band with fill stage 2, the command
unit and the register block; the macro row; the feeder band with the B
feeders over the tile columns and the row launch registers; the stack of
eight tiles with a west column for the row operands and an east column for
the drain streams; and a south strip with fill stage 1. The core ports are
on the west edge, ``fill_in`` on the south edge and ``fill_out`` on the
north edge at the same x.

The macros stand in one row with their pin edges facing each other in
pairs across shared channels. The two index banks are stacked to the height
of one 256x128 bank. Each macro input has room for a few hold buffers.

The fill bus runs north over the stack and the macros on M7, which the
tiles and macros leave free. Stage 1 stands just inside the south edge, so
the 550 ps input budget leaves room, and stage 2 in the north band, away
from the feeders. A fill bit drives about 400 um from stage 1 to stage 2, the core's height:
about 292 um from the driver in the south strip across the stack to the
repeater, and about 100 um from there across the feeder band and the macro
row to stage 2.
On plain minimum-width M7 that breaks the library's 320 ps transition and
the flop's capacitance limit. Each bit is therefore driven by the strongest
SLVT inverter (``INVx13_ASAP7_75t_SL``) in the rows of the south strip next
to the stack, and one repeater per bit stands on reserved rows just north of
the stack. The bits run in bit order in groups of 32, four M7 tracks apart,
with gaps between the groups that carry the supply straps and their via
stacks down to the tiles.

Stage 1 stands at its pins. The south strip has 15 rows (4.05 um). The
drivers take the four rows next to the stack and the stage 1 flops the 11
rows below them. The bits stand 0.256 um apart, while a scan flop is
1.35 um wide (``SDFHx1``) and 1.674 um at its largest (``SDFHx4``), so a
row can hold a flop at its pin for only one bit in six or seven. Bit n
therefore goes into row n mod 11, counted from the south edge, with its D
pin on the bit's track. The flops of one row then stand 11 bits (2.816 um)
apart, which leaves at least 1.14 um beside each flop, even at its largest
size, for its hold delay cells (release 1.1 gave a fill input up to four,
1.03 um of row). The placement script fixes the flops before global
placement and moves the taps of these rows into the supply gaps, as in the
driver rows. Repair does not size a fixed flop. The room beside each flop
is kept only until global placement, which may fill it, so a larger flop
needs the legalizer to move its neighbours, as below. Each flop drives its bit's driver alone,
and behind ``SDFHx1`` the driver's slow input edge took 0.28 mW more at TT
over the 288 drivers. The routing stage therefore sizes every stage 1 flop
up to ``SDFHx2`` in place before global routing, once the clock tree and its
repairs are done, and the legalizer moves the cells that stand in the room.
Where a spare cluster takes a flop's site (the south cluster covers two of
these rows at x 59 to 63 um), the flop takes the nearest free site in
another row or up to 1.08 um along its own.

Every stage 1 flop's D pin must lie within 5.4 um of its ``fill_in`` pin,
counted along x and y. The flop rows end 4.05 um above the die edge (the
1.08 um core margin and 11 rows), and a flop that gives way to a spare or a
tap moves by less than its own width of 1.35 um. The top's plan check holds
this for every bit. The reason is hold at the fast corner. Each fill input
has a minimum input delay of 0 and needs delay cells ahead of its flop.
With the flop at its pin, the wire ahead of it is a few microns long for
every bit, so each input's hold rests on its delay cells alone, and the
flow's own extraction reads it within 6.2 ps of sign-off. In releases 1.0
and 1.1 global placement spread the flops of the middle bits along the strip
to its ends, where no driver stands, up to 75 um from their pins (56 and 63
flops beyond 10 um along x). Such an input then took whatever buffer setup repair
put on its long wire, and in release 1.1 ``fill_in[145]``, 60 um from its
flop, had the top's worst hold at FF in sign-off (+5.7 ps).

Each run must keep its own track over the stack. A neighbour one track away
adds about 35 fF of coupling, and before top run 7 such pairs reached
483 ps.
The driver's output pin and the repeater's input pin are therefore placed
on the bit's track, the taps of their rows stand in the supply gaps, and
each run is guided along the gcell column of its own track. The router lays
the fill runs before every other net. With this, all 288 runs keep their
tracks and the worst reaches 243 ps (top run 7).

The bus is routed at M7's minimum width of 0.032 um, not at the double width
of the plan. M7's width table has no double width, and its next width,
0.16 um, is five times the minimum. We tried that rule twice:

* In top run 2 the global router sent 91 runs round through the side
  columns while the drivers stood off their tracks. With the drivers centred
  on their tracks it counted five tracks for each bit against the four that
  the bus leaves, and the detailed router left 17,488 violations.
* In a trial on the placement and guides of top run 7 (its run record
  gives both widths), the rule routed without violations. The global router
  still reported 18.5% of the die over its capacity, against 0.1% at the
  minimum width, and setup at SS fell from +62.4 to +19.6 ps. The sign-off
  extraction gives a 0.16 um run the resistance of a minimum-width one
  (3.64 kohm for bit 53, where the flow's own extraction gives 0.90 kohm).
  The worst slew at sign-off fell from 243 to 206 ps. The run's capacitance
  was not compared between the two widths, so the cause of that gain is not
  known.

At the minimum width the bus meets the slew limit with 77 ps to spare,
while the wide rule costs routing capacity and setup slack, so it is left
out.

The top's utilization counts its own cells and the SRAM macros over the
core outside the stack's bounding box. It starts at 52%. The channels
between tiles are 5 um and carry no cells.

The top routes signals on M1 to M7 and builds its supply mesh on M8 and
M9, over the whole core. Only the via stacks down to M5 and the M7 pairs
on the tiles' M6 pins need the gaps of the fill bus. The power section
gives the grid.

Timing budget
-------------

All figures are at SS, 0.63 V, 100 C, with 30 ps setup uncertainty and a
5% derate. Hold is closed at SS and FF with 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan
   * - B feeder to the operand registers of ``u_tile_7``
     - about 400 um through 16 port buffers of x6 strength or more, near
       830 ps with setup, derate and uncertainty
   * - Row launch to the tile's west edge
     - about 430 um of west column with repeaters, near 400 ps
   * - Index copy to 128 select bits
     - one copy for each four columns, about 30 um of fanout
   * - 8 x 8 signed multiply
     - one stage, LVT and SLVT cells where needed
   * - Accumulate (32 + 16 + 16 bits)
     - one stage
   * - Macro read to the feeders
     - 240 ps clock to output plus up to 130 um
   * - Fill stage 1 to stage 2
     - about 400 um of M7 with a strong driver and one repeater, in a
       full cycle

SLVT cells stay at or below 28% of each level's cells.

Sizing
------

The first synthesis at ``COLUMNS`` = 16 gave 10,359 cells for the tile
(9,842 without buffers and ties, 1,683 registers) and 9,030 for the top's
own logic (4,010 registers). The plan estimated 26,000 a tile and 12,000 at
the top. ``COLUMNS`` is chosen within 12 to 16 to bring the tile nearest its
estimate, and 16 is the nearest. Above 16 a B row no longer fits one
256x128 bank, so the estimate is corrected instead of the column count: about
10,400 cells a tile and 9,000 at the top, some 92,000 in all before the
clock trees and the repairs. No logic is added to reach the planned size.

The outlines follow from these netlists:

* The tile's scan netlist has 1,578 um2 of cells. At 58% the tile core is
  about 2,720 um2, which at 3:1 and in whole rows and slices gives a core of
  92.4 x 29.4 um (109 rows, 16 slices of 107 sites) and a die of
  94.6 x 31.6 um with its margins.
* The stack is eight tiles of 94.6 x 31.6 um with 5.08 um channels, 288.3 um
  tall.
* The macro row holds six 256x128 macros (16.72 x 84 um) and the stacked
  index pair (8.36 x 84 um) with channels of 2.4 to 3.1 um at the paired pin
  edges, 119.7 um wide, which sets the core width.
* The top's own scan netlist has 1,856 um2 of cells and the macros 9,129 um2.
  At 52% of the core outside the stack, with the bands that the floorplan
  needs, the die is 121.9 x 406.9 um.

Port budgets of the tile
------------------------

The tile's constraints take their port budgets from the top's floorplan and
pipeline.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Derivation
   * - ``op_*``, ``rst_n``, ``scan_en``
     - 400 ps input delay
     - row launch registers in the feeder band, up to 430 um of repeated
       west column
   * - ``b_in``
     - 650 ps input delay
     - feeder registers at edge 3, about 125 ps through the feeder band, and
       seven feedthroughs of 75 ps above ``u_tile_7``
   * - ``b_out``
     - 245 ps output delay, 8 ps minimum
     - ``b_out`` must leave within 725 ps of the mean clock arrival, which
       gives 75 ps for one tile height of feedthrough through one buffer,
       with the clock uncertainty given back because the capture in the
       next tile carries it once. The minimum keeps the feedthrough from
       leaving before the edge at the fast corner.
   * - ``dr_word``
     - 350 ps output delay
     - up to 370 um of repeated east column to the drain collection, and its
       setup
   * - ``scan_in``, ``scan_out``
     - 400 ps
     - a hop between tiles across a channel

With these budgets ``u_tile_7`` has 320 ps from ``b_in`` to its operand
registers for the tap, the one-hot byte select and the setup, inside the
cycle of 1,000 ps less 30 ps of uncertainty.

Power
-----

The static IR drop limit of 3% of the supply per rail is shared as 0.5%
inside the tile and 2.5% in the top, since the drops add. The tile is fed
over all its M6 pins, so its own drop is small. The top is fed as the
chip's bumps would feed it: a bump every 50 um for each rail, each
modelled as the M9 strap points under a 16 um pad. The drop analysis
takes each macro's Liberty power at the workload (2.83 to 2.94 mW for both
kinds) and adds the power that the requirements assume, 3 mW for each
256x128 macro and 1 mW for each 256x32, as the specification's limits set
it. A 256x128 therefore carries about 5.9 mW and a 256x32 about 3.8 mW,
which covers the assumed power with the Liberty's on top. We aim at 2.2%
on each rail, which leaves 0.3% for the spread between builds.

Band currents
~~~~~~~~~~~~~

The grid is sized from the current of each band at the workload. The
figures are the per-instance powers of the sign-off power run of top run 6
(``power/instances.tsv``), summed by band, with the assumed macro power
above added once to each macro's Liberty power, as the drop analysis does,
and each tile at its own sign-off power, at 0.7 V (typical corner).

.. list-table::
   :header-rows: 1

   * - Band
     - Power (mW)
     - Current (mA)
     - Area fed (um)
   * - North band
     - 3.21
     - 4.58
     - 119.7 x 16.4
   * - Macro row (six 256x128, two 256x32, channels)
     - 43.80
     - 62.57
     - 119.7 x 84.3
   * - Feeder band
     - 1.94
     - 2.77
     - 119.7 x 7.6
   * - Fill repeater rows
     - 0.85
     - 1.22
     - 119.7 x 0.5
   * - West column
     - 0.67
     - 0.95
     - 5.0 x 288
   * - Rows east of the stack
     - 0.35
     - 0.50
     - 20.1 x 288
   * - South strip
     - 3.12
     - 4.46
     - 119.7 x 4.1
   * - Each tile, at its M6 pins
     - 7.01
     - 10.01
     - 94.6 x 31.6
   * - Top, all bands
     - 109.97
     - 157.1
     -

The densest bands are the south strip (9.2 uA/um2, the fill drivers) and
the fill repeater rows (19 uA/um2). The macros (43.1 mW) and tiles
(56.0 mW) draw 90% of the current.

Grid
~~~~

The sign-off resistances are 1.27, 0.83, 0.46, 0.38 and 0.40 ohm/sq on M1,
M2, M5, M6 and M7 to M9, and 17.2, 11.8, 8.2 and 6.3 ohm a cut on V1 to V3,
V4 and V5, V6 and V7, and V8.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Feeds
   * - M9
     - 2.0 um, every 3.413 um (a third of the 10.24 um column pitch), the
       nets taking turns; the straps in the gaps carry the bumps
     - the bumps to M8, 1.37 ohm/sq a net
   * - M8
     - 2.0 um, 1.0 um apart, the nets taking turns, each net every 6.0 um,
       across the whole core and over the tiles; the first pair straddles
       the south strip
     - M9 to M7 and M5, 1.20 ohm/sq a net
   * - M7
     - over each tile, a VDD and VSS pair of 0.544 um in every gap,
       0.4 um apart and clear of the fill bits. The technology LEF's M7
       width table lists 0.032, 0.16, 0.288, 0.416 and 0.544 um, and the
       deck allows at most 0.64 um (M7.W.2) and no even multiple of
       0.032 um (M7.W.3), so 0.544 um (17 x 0.032) is the widest legal
       strap. Wider M7 must keep 0.072 um of spacing.
     - the tile's M6 pins
   * - M5
     - a 0.216 um pair, 0.216 um apart, in every gap (10.24 um), one in the
       middle of the west column and one midway between the stack and the
       first gap east of it; none in the channels between tiles
     - the M1 and M2 rails and the macros' M4 pins
   * - M1, M2
     - 0.018 um rails
     - the cells

The via arrays are:

* M8 to M9 at every crossing, cuts 0.114 um apart (306 cuts).
* M5 to M8 at every crossing of M8 of the net, at most four rows and two
  columns of cuts 0.1 um apart (3.5 ohm for the stack). Every M5 pair has
  them: the pairs in the gaps (19 or 20 stacks a net, outside the stack),
  the west column's pair (49 and 50, up to the repeater rows), the pair
  east of the stack (67 and 68, over the whole height) and the pairs that
  the grid builder adds in the four macro channels (14 or 15 each, over
  the macro row), as ``4_pdn.def`` of top run 6 shows. No pair reaches M8
  through another pair.
* The tiles' M6 pins to M7, three rows and two columns at
  ``-cut_pitch {0.34 0.08}``, so that the V6 cuts stand 48 nm apart against
  the deck's 45 (1.4 ohm a crossing), and M7 to M8 at every crossing
  (182 cuts).
* The macros' M4 pins to every M5 strap that crosses them.

The tile grid claims M7 alone, so the core's M8 mesh runs on over the stack
and ties the west column and the rows east of the stack to the M9 straps.
The grid builder adds an M5 pair to each macro channel that no gap crosses,
which feeds the hold buffers there.

Drop budget
~~~~~~~~~~~

Each band's drop is the sum of its local path and the mesh from the bumps.
A local term follows from the current density j, a rail running at most
5.12 um to its M5 strap (27.9 ohm/um for M1 and M2 together), an M5 strap
running at most 3 um to M8 of its net (2.14 ohm/um), and one stack for
each 10.24 x 6 um. Adjacent rows share their rails, so a rail carries the
current of j x 0.54 um:

* North band, feeder band: 2.3 and 3.1 uA/um2 give 1.2 and 1.6 mV
  (0.17% and 0.23%).
* South strip: 9.2 uA/um2 give 1.8 mV on the rails, 1.1 mV on 2.7 um of
  M5 and 1.3 mV in the stack (0.60% in all).
* Fill repeater rows: 3.7 mV on the rails and about 1.5 mV from M5 and
  the stack (0.75%).
* West column, rows east of the stack: under 0.1 mV, since their current
  is small and their M5 pairs stand at most 2.5 and 5 um from any cell.
* Macros: an index bank's 5.5 mA leaves its M4 pins over up to 7.7 um of
  0.096 um M4 (1.0 mV) into its one M5 strap of each net, which meets M8
  of the net only six or seven times over the bank's 42 um. Up to 3 um of
  M5 to a stack gives 1.5 mV and the six stacks 3.2 mV, 5.7 mV (0.81%) in
  all.
* Tiles: the drop analysis puts a tile's current on the middle of each
  supply pin, which lies 5.1 um from the gaps on either side. On VDD,
  2 mA a pin give 6.7 mV on the M6 pin, 1.4 mV in the V6 cuts and about
  1 mV on M7 (1.3%), and on VSS 1.7 mA a pin give about 1.1%.

The mesh adds the spreading from each bump, I Rs / 2 pi (ln(R/r0) - 1/2),
with the current entering one 2 um M9 strap (r0 about 1 um) and R the
radius of the area a bump serves (16 VSS bumps over the 49,600 um2 die,
3,100 um2 or R = 31 um each, and 24 um for VDD). At the south end, where
two VSS bumps feed two tiles and the strip (about 13 mA each), that is
7.7 mV (1.1%), and about 3 mV for VDD. This term assumes that the current
is spread over the bump's area. The drop analysis instead puts each tile's
whole current on its pins at the tile's middle. ``u_tile_7``'s 10.0 mA
enters the mesh at (53.4, 22.7), 18 um north of the strip and between the
VSS bumps at x = 27.8 and 89.2 um, and that node is 10.6 mV up on VSS.
The strip under it shares the path. Its worst pin (62.99, 4.32) is at
14.5 mV (2.07%), which is the tile node's 10.6 mV (1.52%) and a remaining
3.9 mV (0.55%) in its own rails, M5 and stack, close to the 0.60% above.
Along the strip VSS falls to 11 mV under the east bump and to 2 to 4 mV
east of the stack. The south strip's VSS is the highest band because the
concentrated load of ``u_tile_7`` lifts the mesh above it. A real tile,
whose current is spread over its M6 pins, would lift it less.

.. list-table::
   :header-rows: 1

   * - Band
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - North band
     - 2.11%
     - 2.44%
     - 1.17%
     - 1.43%
   * - Macro row
     - 3.43%
     - 2.60%
     - 1.17%
     - 0.96%
   * - Feeder band
     - 2.70%
     - 2.50%
     - 0.94%
     - 1.09%
   * - Fill repeater rows
     - 3.38%
     - 2.50%
     - 1.48%
     - 1.14%
   * - West column
     - 2.11%
     - 2.60%
     - 0.46%
     - 0.73%
   * - Rows east of the stack
     - 1.34%
     - 3.83%
     - 1.07%
     - 0.94%
   * - South strip
     - 2.74%
     - 4.13%
     - 1.31%
     - 2.07%
   * - Tiles, worst
     - 2.87%
     - 3.04%
     - 1.53%
     - 1.55%

The figures are the worst drop of each band in the sign-off ir runs of the
clean build before the change and of top run 6.

Closure
-------

Port buffers
~~~~~~~~~~~~

The tile's clock tree stage gives every switching port a buffer of its own
before the tree is built:

* an output's buffer (``BUFx4f``) drives the port alone. Where the output's
  driver also feeds logic inside the tile (``dr_word[1]`` and ``dr_word[15]``
  each feed an adder input), that logic stays on the buffer's input net, so
  the wire that the top attaches to the port slows no path inside the tile.
  The tile's timing views cannot show such a path, and in release 1.3's first
  routed tile the top's flat timing gave the ``dr_word[1]`` adder path
  +8.5 ps in ``u_tile_2``.
* a B input's buffer (``BUFx2``) drives the two select inputs of one column,
  all within 10 um of the pin. The other inputs keep ``BUFx4f``.
* a B feedthrough is one ``BUFx3`` from ``b_in`` to ``b_out``, placed at the
  north edge. It and its ``b_out`` net are kept from the repairs of the later
  stages, which read ``b_out`` about 24 ps below sign-off and otherwise take
  the buffer to ``BUFx6f`` (releases 1.1 and 1.3's first tile). The leakage
  recovery still chooses its threshold voltage.

The tile's pin check fails when an output port's net holds any pin besides
its driver and the port.

Repair at routing
~~~~~~~~~~~~~~~~~

The tile's routing stage repairs slew, load, setup and hold on the global
routes before detailed routing, setup with 10 ps of margin and hold with
13 ps. The hold margin is the leakage recovery's 12 ps and about 1 ps that
the global routes read above the extracted wires on the B inputs to the
operand registers. With 8 ps those paths were left near 10 ps, which no
later stage raises, and sign-off read +10.1 ps at FF (``b_in[50]`` to
``g_column[6]`` ``operand_b1_q[2]``). Its worst setup ends there are the 512 B feedthroughs, each one SLVT
buffer from ``b_in`` to ``b_out``. Their slack is set by the clock latency
at the register that the port budgets count from, no repair of the data
path can move it, and the layout timer reads it 24.3 ps below sign-off.

In release 1.1 these ends stood 1.2 ps inside the margin (8.8 ps, 0.12% of
the period). The repair took that for a near miss and closed it at the price
it allows a near miss, up to 81% of area for 1% of the period: 512 buffers
(2.1% of the cell area) for 1.4 ps on those ends, and about 0.33 mW at the
workload. In release 1.0 the same ends stood 5.3 ps inside the margin, too
far for that price, and the closing added nothing. The setup repair at routing
therefore leaves out the closing of near misses (``-skip_last_gasp``). It
still sizes cells, 620 of them on the same tile, most to a higher threshold
voltage, with no change at the worst end.

ECO stage
~~~~~~~~~

Each level has an ECO stage between routing and finish, which turns
``7_route.odb`` into ``7_eco.odb``. It writes the routed layout as DEF and
extracts it in OpenROAD with the project's extraction rules, as sign-off
extracts it, because the layout tool's own extraction reads long nets
faster (ECO run 1). The constraints of both modes are read after the
extraction, so the register that the port budgets count from is chosen on
the routed clock tree. Both modes are timed in one session at SS and FF,
with the derates and uncertainty of the constraints. Functional mode leaves
the scan enable free, as routing does, so the slew of its tree is checked.

We repair only what fails there:

* slew, capacitance and fanout violations first
* then hold, setup, and hold once more where setup repair cost it

Each repair aims at 2 ps of slack, because the new nets are estimated until
they are routed. Hold goes before setup, since setup repair takes its own
changes back while hold misses are open, and setup repair takes out no
buffer, so every switching port keeps its own.

A level may set floors above zero where its release keeps a margin at
sign-off. Each repair then runs wherever the stage reads under its aim, the
floor plus 2 ps, and aims there. The top sets 14 ps of hold and 65 ps of
setup, so it aims at 16 and 67 ps. Release 1.3 keeps +12.6 ps of hold at FF
and +65.6 ps of shift setup at SS, and in sign-off runs 7 and 8 the stage
read cell ends at most 1.8 ps of hold at FF above sign-off (2.07 ps in
shift mode) and 0.9 ps of setup at SS (on ends under 8 ns of slack), so an
end at its aim signs off at +13.9 and +66.1 ps or more.

Hold repair puts its cells at the register's data pin, so they delay every
path into the gate that drives the pin, and setup repair neither moves nor
resizes them. Before setup repair, the stage therefore looks at each end
whose setup misses the aim at SS and whose data pin is driven by a row of
hold cells after a gate that drives nothing else. For each input of that
gate it reads the worst setup at SS and the worst hold at FF through that
input, and the cells' delay at FF on the end's worst hold path:

* an input needs the cells where its hold less their delay falls under the
  hold aim;
* an input whose setup misses the aim and that needs the cells keeps them
  where they are;
* otherwise the cells leave the gate's output, and the same masters stand
  ahead of each input that needs them, or nowhere if none does.

On the top this is the register bridge's input mux, which the reset's path
in shift mode (bounded at 1 ns from ``rst_n``) passes on its way to the
hold registers. In sign-off run 6 the ``HB1xp67`` after the mux to
``addr_hold_q[2]``, there for ``reg_addr[2]``'s hold at FF, left that path
+64.8 ps at SS; the mux's other inputs kept 36 ps or more of hold without
it. The stage moved it ahead of the mux's ``reg_addr[2]`` input and took
``wdata_hold_q[1]``'s out (its input kept 16.2 ps without it), and the
reset path's worst end went to +78.8 ps at sign-off with hold at FF
+15.6 ps (top run 10, and sign-off run 7 from a clean checkout). Each
move is a line of the report.

Cells that kept their master and place are locked while the new and resized
cells are legalized. Every net whose pins changed, or that touches a changed
cell, loses its wires and is routed again incrementally, with the layers
and adjustments of the routing stage. The stage stops when the route leaves
a violation, and a rerun gives the same database.

``reports/7_eco.rpt`` gives the worst slack of each mode and corner before
and after, the repairs that ran, every cell added, removed, resized or
moved, every net routed again, and what is left open. With nothing changed
the stage copies the routed database as it is and the report says "no
change", so the later stages see the same input. A change to the tile
changes its views and GDS, and the top then reruns every stage that reads
them.

The stage's timer reads the port paths of the tile 14 to 25 ps worse than
sign-off, so it can repair a port path that sign-off passes. It cannot
mend the fill runs over the slew limit, since each is driven by the
strongest inverter and has no rows over the stack, and lists them as open.

Delay cells at the top's inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's routing stage repairs hold with 20 ps of margin on the global
routes, in functional mode alone. After detailed routing it times the
extracted wires at FF and takes delay cells out again, the slowest first,
in two places:

* On each fill input, down to 30 ps of hold, because there a delay cell
  costs about three times as much setup at SS as it gives hold at FF.
* Between the register bridge's input mux and its hold registers
  (``addr_hold_q``, ``wdata_hold_q``, ``write_hold_q``), down to 20 ps.

The reset passes the same mux, and its path to these registers is bounded
at 1 ns from ``rst_n`` in shift mode, which the routing stage does not
time. In top run 9 two ``HB1xp67`` ahead of ``addr_hold_q[2]`` left that
path +45.4 ps of setup at SS in sign-off, with +32.7 ps of hold at FF.
With one of them taken out, sign-off reads +74.5 ps and +21.3 ps. What the
routing stage leaves there, the ECO stage moves ahead of the mux where the
shift setup needs it.

Leakage recovery
~~~~~~~~~~~~~~~~

The tile has a leakage recovery stage between the ECO stage and finish,
which turns ``7_eco.odb`` into ``7_leakage.odb``. It moves cells one
threshold voltage up, SLVT to LVT and then LVT to RVT, by a swap of the
master. A swap keeps the footprint, the pins and the place, so no wire is
routed again. The spares and the drivers of clock nets keep their flavour.
The slice registers take part: their dont_touch mark only keeps repairs from
resizing them off their sites.

The stage times both modes at SS and FF on the layout that OpenROAD
extracts from the DEF, as the ECO stage does. Cells are swapped in batches
of 200, those with the most setup slack first. A batch is timed as a whole,
and every cell of it that leaves a path through it under its margin goes
back, until none does. A batch that leaves a mode under the lower margin,
or adds a slew, load or fanout violation, goes back whole.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
     - Reason
   * - Setup at SS, paths through a cell
     - 25.0 ps
     - aims at release 1.1's +24.7 ps at sign-off; the stage read register
       ends at most 0.13 ps above sign-off on release 1.1's tile, and
       0.56 ps in sign-off run 7, which could leave +24.44 ps, above the
       +20.8 ps that release 1.3 allows where the recovery takes setup
   * - Setup at SS, the B feedthrough buffers
     - 1.0 ps
     - the stage reads ``b_out`` 24.33 to 24.38 ps below sign-off (23.88
       to 23.96 ps in sign-off run 7), so sign-off stays above +24.7 ps
   * - Hold at SS and FF, paths through a cell
     - 12.0 ps, or the cell's own slack where that was lower
     - the routing stage repairs hold to 13 ps, so the stage starts with
       every register end at 12 ps or more and keeps it there; a cell on a
       path that starts lower is swapped only where it leaves that path's
       slack as it was. The stage read register ends at most 0.54 ps above
       sign-off on release 1.1's tile, and 0.10 ps in sign-off run 7

The stage's reading against sign-off was first measured on release 1.1's
routed tile while the stage was written, and that table was not kept. The
stage now writes every end's slack after recovery
(``reports/7_leakage_ends.tsv``), and ``make timer-compare``, the last step
of ``make signoff``, sets it beside the sign-off run's, end by end
(``reports/timer_vs_signoff.rpt``). In sign-off run 7, over the tile's
3,378 register ends and 532 port ends, the stage read, against sign-off:

* setup at SS: register ends 15.00 ps below to 0.56 ps above, ``b_out``
  23.88 to 23.96 ps below;
* hold at FF: register ends 11.70 ps below to 0.09 ps above, ``b_out``
  13.44 to 13.49 ps below; at SS, register ends at most 0.10 ps above.

The stage's worst register end at SS, ``g_column[1]``
``product0_q[14]`` at +25.06 ps, read +25.82 ps in sign-off, and sign-off's
worst register end (+25.44 ps on ``g_column[12]`` ``acc_q[27]``) read
+25.41 ps in the stage. A register end may thus read up to 0.56 ps less in
sign-off than the stage's 25 ps margin, which would leave +24.44 ps; none
did in run 7. The stage's worst ends, setup +1.1 ps at SS and hold +5.3 ps
at FF, are both on ``b_out`` (``b_out[496]``, ``b_out[511]``), which sign-off
reads at +24.98 and +18.77 ps. In functional mode the stage leaves the scan
enable free and so also times the 1,695 scan inputs, which sign-off's
functional mode holds off. On these margins the B feedthrough
buffers go from SLVT to LVT or RVT (506 LVT and 6 RVT in tile run 6), and
``b_out`` keeps +25.0 ps at sign-off, inside the 75 ps that the top budgets
for each tile.

``reports/7_leakage.rpt`` gives the worst slack of each mode and corner
before and after, the limit violations, the leakage at SS before and after,
and every swap with the slack through the cell and the leakage it saves.

Engineering changes
-------------------

The unit is placed 24 times on the die, so a functional fix after tape-out
must be possible as a change of the metal and via layers alone. Both levels
therefore carry fixed clusters of spare cells, and the top carries a
revision field in ``ID`` that such a fix can change.

Base layers
~~~~~~~~~~~

A metal-only change leaves every ASAP7 layer below M1 as it is: well, fin,
active, N and P select, SDT, gate, gate cut, the LVT and SLVT layers, LIG,
LISD and V0. These hold the transistors and their local contacts. A fix
changes M1 to M9 and V1 to V8 only. The kit's cells keep their pins on M1,
and a few of them also draw on V1 and M2 inside the cell (``SDFHx1``'s pins,
the flops and clock gates of drive 2 and above); those shapes stay as drawn.

Spare clusters
~~~~~~~~~~~~~~

A fix in this design is most likely to need a gate or two in a control
unit's next-state logic, another term in a decoder or comparator, a register
bit with its scan flop and its reset, or a buffer or inverter on a repaired
net. One cluster holds one of each such fix:

.. list-table::
   :header-rows: 1

   * - Cells
     - Use
   * - ``SDFHx1``
     - a register bit, scannable like the design's own
   * - ``AND2x2``, ``AO22x1``, 2 x ``INVx2``
     - its synchronous reset and its load enable ahead of ``D``, with
       the inverted enable and the inverted ``QN`` for the hold term
   * - 2 x ``NAND2x1``, 2 x ``NOR2x1``, ``AOI21x1``, ``OAI21x1``
     - next-state terms
   * - ``NAND3x1``, ``XNOR2x1``
     - a decoder term and a comparator bit
   * - ``BUFx2``
     - a buffered net (a free ``INVx2`` serves for an inverted signal)
   * - ``TIELOx1``
     - the cluster's tie

The cells are regular VT, like most of the design's control logic, and a
cluster covers 6.43 um of row (1.74 um2). Every input is tied to the
cluster's own ``TIELOx1``, so every spare has a defined state and the
spare flop's clock is held low. It draws no clock power. Every output is
open, and spare flops are on no scan chain.

The clusters stand where fixes are likely, one to two clusters' reach
(about 10 um) from the logic they would patch:

* In the tile, four clusters stand beside the middle line of each group of four
  columns, one in each gap between the register bands: north of the
  operand band, in the multiplier rows, between the product and
  accumulator bands and south of the accumulators. The group's pipeline
  flags and its three clock gates stand near that line (in release 1.0 the
  ten cells of each group lay 2 to 6 um from it on average).
* At the top, 22 clusters are shared among the logic bands by the area of
  their units when the step runs (before placement, flops counted as
  their scan twins): the north band with the command unit, the load and
  compute engines, the register block, the bridge and fill stage 2
  (691.1 um2, 8 clusters), the feeder band (301.3 um2, 4), the drain logic
  of the east column (747.4 um2, 9) and the south strip (105.0 um2, 1).
  The south strip keeps its four rows next to the stack for the fill
  drivers, and its only units before placement are the fill flops. No
  cluster stands in the fill repeater rows or over the stack.

The counts come from about 1.5% of each level's standard-cell area in
release 1.0 (1,702 um2 a tile, 2,463 um2 at the top), 16 and 22 clusters.
The table gives the share of the routed cells, spares included and taps
left out, in sign-off run 4 (commit 80d846e). The tile's clusters stand
3 um east of the group lines.

The scan enable's tree is built by the placement's repair of slew and load,
after global placement and stitching. It took 129 buffers without spares,
170 with the clusters 3 um east of the lines and 323 with the clusters on
them. The clusters act through the global placement alone: the same repair
on the same placement gives 170 buffers with the clusters' nets free of
their dont_touch mark, or with the clusters deleted, and on the placement
without spares it gives 153 once only the 159 flops and clock gates that
the placer moves stand where they stood with the spares (0.7 um away at
the median). The repair builds the tree from where the enable's loads
stand, and its branches change with them. Most of the difference is
buffers that drive a single slice register each (83 without spares, 103
with them). A place of the clusters cannot mend this, so they stay 3 um
east of the lines.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare area
     - Share of the standard-cell area
   * - ``mxu_tile``
     - 16 (4 per column group)
     - 27.76 um2
     - 1.54% of 1,799.3 um2
   * - ``mxu_top``
     - 22 (north 8, feeder 4, east 9, south 1)
     - 38.17 um2
     - 1.52% of 2,518.6 um2

The spare step of each level (``flow/tile/spares.tcl``,
``flow/top/spares.tcl``) runs between the power grid and global placement.
It finds the band rows of the tile and the band regions of the top in the
database, packs each cluster over two abutting rows around its place
between the taps, and fixes the cells and marks them and their tie nets as
not to be touched, so that repair, the clock tree, routing and the ECO stage
leave them as they are. The step writes a spare map (instance, master,
place, orientation and the net on each pin). The same map is written from
the placed and the final database, and the spare check compares them, so a
spare that moved, changed or lost its tie fails. ``make handoff`` adds each
level's final map to the views.

Using a spare
~~~~~~~~~~~~~

A metal fix is an ECO on the routed database of the release, which make
rebuilds from the release's RTL and scripts. The ECO is a script on that
database, with its RTL and test changes as a patch in ``eco/`` that make
applies to a copy, and it has its own sign-off configuration with a
``[frozen]`` table that keeps the base layers. The ECO script clears the
not-to-be-touched mark of each spare that it uses, cuts the spare's inputs
from its tie and wires them to the signals that it needs, on M1 and above.
It lists those spares, and the spare check is then run with that list:
listed cells must keep their master and place, and may change their pins.
A spare flop is connected as follows:

* ``CLK`` goes to the nearest leaf net of its clock: in the tile the
  column group's gated clock of the same stage, at the top a leaf of the
  ``clk`` or ``reg_clk`` tree. The leaf takes one more pin of 0.48 fF.
* The kit's scan flops have no reset pin, so the reset enters ahead of
  ``D`` as the design's own do: the cluster's ``AND2x2`` with a
  synchronized active-low reset, or a ``NOR2x1`` with the tile group's
  active-high reset copy. An ``AO22x1`` with the ``INVx2`` holds the bit
  when it has a load enable.
* Every used spare flop joins a chain, since the design is full scan. It
  takes ``SE`` from the nearest ``scan_en`` leaf and joins a chain of its
  own clock between two neighbours, ``SI`` from the first one's ``QN`` and
  its own ``QN`` to the second one's ``SI``. That chain grows by one, and
  the scan shift check runs through it.

The ECO then times the changed paths in both modes and routes the changed
nets incrementally, as the ECO stage does.

Layout revision
~~~~~~~~~~~~~~~

Bits 15:8 of ``ID`` hold the layout revision: the base-layer revision in
bits 15:12 and the metal revision in bits 11:8. A metal-only fix raises the
metal nibble. A new layout of the base layers raises the base nibble and
clears the metal one. The 1.0 GHz layout is base-layer revision 3 with
metal revision 0, so ``ID`` reads 0x4D58_3010. Base-layer revisions are
numbered across both speed grades (Layout revision of the grade), and the
interface note lists every layout's ``ID``. The RTL's ``METAL_REVISION``
(in ``mxu_release_pkg``) carries the whole byte, 0x30 at 1.0 GHz, and the
testbench and the model take the expected ``ID`` from it.

Each bit comes from a ``mxu_revision_bit`` wrapper with a ``TIEHIx1`` and a
``TIELOx1`` side by side, and ``METAL_REVISION`` selects which one drives
the bit. Synthesis keeps both cells of every pair, and the top's spare step
places the eight pairs in one row beside the register port, bit 7 to bit 0
from west to east, fixed and not to be touched. A bit flips when its short
net is moved from one cell of the pair to the other on M1 and M2, and both
cells of that pair go on the ECO's list of used cells. The ECO's patch in
``eco/`` sets ``METAL_REVISION`` in the patched copy of the RTL to the new
value, so the ECO's equivalence check, model and testbench read the
revision of the changed layout, while the release's RTL keeps its value
and make rebuilds the release's database unchanged.

Release 1.2 fix
~~~~~~~~~~~~~~~

Release 1.2 (commit d74d215) added ``ERROR.empty_drain`` and metal revision
1 as a metal fix of release 1.1's final top, with four spare flops and 17
spare gates of four north-band clusters. Its patch, metal script, ECO stage
and sign-off configuration are in that commit, which builds release 1.2.
Release 1.3 carries the same function in the RTL: the command block's
``computed_q`` records a ``COMPUTE`` taken since reset or the last
``DRAIN``, and ``empty_drain_q`` is the bit. Both levels are laid out anew
from that RTL, so release 1.3 uses no spare cell and all of its clusters
stand as the spare step placed them.

1.2 GHz grade
-------------

The cluster's fast bin runs the unit at 1.2 GHz. The 1.2 GHz grade is a
second build of the same RTL beside the 1.0 GHz design of release 1.3,
which stays as it is. Function, ports, memories, modes and the eight-tile
stack do not change, and the compute clock is the only target that moves.
The RTL takes the grade's changes under the define ``MXU_GRADE_1G2``, and
without it elaborates to release 1.3's design.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - Levels
     - ``mxu_tile``, ``mxu_top``
     - ``mxu_tile_1g2``, ``mxu_top_1g2``
   * - ``clk``
     - 1.0 ns
     - 0.833 ns
   * - Bank read to accumulator update
     - 6 cycles
     - 7 cycles
   * - Drain credits and buffer room
     - 11 credits, 11 beats
     - 12 credits, 13 beats
   * - ``ID``
     - 0x4D58_3010
     - 0x4D58_4010
   * - Power assumed for each 256x128 and 256x32 macro
     - 3 mW and 1 mW
     - 3.6 mW and 1.2 mW

The grade's levels keep every module, instance, port, clock and mode name of
the 1.0 GHz grade and build in separate folders (``build/mxu_tile_1g2``,
``build/mxu_top_1g2``) from the same flow scripts. ``reg_clk`` (4.0 ns), the
scan shift period (10 ns), the uncertainty (30 ps setup, 8 ps hold), the 5%
derate and the SS, TT and FF corners are the same. So are the port delays.
They stand for wire and logic outside the block, which a faster clock does
not shorten, so they stay absolute figures rather than shares of the period.

The minimum resets stay 32 ``clk`` and 8 ``reg_clk`` cycles. For ``rst_n``
that is 26.7 ns. It still covers the bridge, which needs 12 ns for the
other domain's synchronizer and about 18.5 ns for the cleared toggle to
cross (19 ns at 1.0 GHz, less the shorter ``clk`` cycles).

Release 1.3 at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~

The period is 167 ps shorter. Release 1.3's sign-off and flat timing at SS
give these setup slacks, beside what would be left at 0.833 ns with nothing
changed:

.. list-table::
   :header-rows: 1

   * - Path
     - At 1.0 ns
     - At 0.833 ns
   * - Tile, operand to product registers (one 8 x 8 signed multiply)
     - +25.0 to +26.6 ps
     - about -141 ps
   * - Tile, accumulator update (32 + 16 + 16 bits)
     - about +28 ps
     - about -139 ps
   * - Top, own logic, functional mode
     - +135.5 ps
     - about -31 ps
   * - Top, port inputs to their registers (``ld_data[295]``,
       ``cmd_valid``)
     - +133.8 and +134.8 ps
     - about -33 ps
   * - B feeders to the operand registers of ``u_tile_7``
     - +211.8 ps
     - about +45 ps
   * - Flat, worst path (a tile's multiply)
     - +16.4 ps
     - about -151 ps
   * - Top, shift mode, ``rst_n`` to the bridge's ``addr_hold_q``
     - +78.8 ps
     - +78.8 ps, since its bound stays 1.0 ns

The tile's two arithmetic stages each miss by about 140 ps, which no
repair recovers. The B broadcast still fits in one cycle, as long as the
stack grows no taller. The top misses by about 30 ps, on its logic and on
its port inputs.

Pipeline of the grade
~~~~~~~~~~~~~~~~~~~~~

Edges -1 to 4 are those of the Pipeline section, so B still crosses the
stack in one cycle at edge 4. The grade changes the stages after it:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 5
     - two 8 x 8 signed products registered in every column, by a faster
       multiplier (``mxu_multiplier``, see below), with faster cells where
       the SLVT share allows
   * - 6
     - the column's two products summed into one 17-bit signed addend
       (``addend_q``), registered
   * - 7
     - accumulator updated with the addend (32 + 17 bits), or shifted by
       16 bits for a drain

A bank read to accumulator update takes 7 cycles, inside the limit of 8.
The cycle that is left is kept for the top, in case its first placed trial
needs it.

Each signed 8 x 8 product lies in [-16256, 16384], from -128 x 127 to
-128 x -128. The sum of two lies in [-32512, 32768]. The upper end is 2^15,
one above the largest 16-bit signed value, so the addend takes 17 signed
bits, and the accumulator adds it sign-extended.

The accumulator stage at 1.0 GHz adds three operands. The addend stage
takes one of those adds away from it, so the update at edge 7 is a single
32-bit add. The multiply stage has no such split. Registering it as a
carry-save pair at edge 5 would hold the sum and carry vectors of both
products, 32 more flops in each column and 4,096 more in the stack. At about 2.64 uW a flop
at 1.2 GHz with the workload's activity, they would take about 10.8 mW.
With release 1.3 scaled to 1.2 GHz (about 130.1 mW) and the addend
registers (2,176 flops, about 5.7 mW), that gives 146.6 mW, over the
energy budget of 143 mW (Power, drop and leakage of the grade) before any
faster multiplier or repair is counted. The multiply stage is therefore
closed by the multiplier's architecture and its cells.

``mxu_multiplier`` leaves the product to synthesis, which builds it from
radix-4 digits or rows of AND gates, an adder tree and a carry network
that it sizes for the time left. A hand-written multiplier of radix-4
Booth rows, three carry-save rows of full adders and a 16-bit Kogge-Stone
adder was exact on all 65,536 operand pairs, as was the operator, but came
out slower and larger in every trial synthesis of the tile: at 0.833 ns
12,940 cells against 11,252, and where neither closed, at 400 ps and
300 ps, about 35 ps slower. At the flow's aim of 5% inside the period the
tile's accumulator and addend sums came out as ripple carries and missed
by 56 ps at placement, so the grade's tile synthesis aims 15% inside the
period. Placed at that aim, the worst multiply path had +13.2 ps, the
addend +72.1 ps and the accumulator +52.7 ps at SS (``runs/grade_1_placed.rst``).

A drain shift travels the same pipeline as a group, so it still reaches the
accumulators after every earlier group and before every later one. The
drain collection samples the ``dr_word`` streams at edge 7. With the drain
buffer empty, beat 2j of shift slot 2j is on ``dr_data`` after edge 9 and
beat 2j+1 one edge later.

The control that counts the pipeline moves with it: the ``DRAIN``'s wait
for the last group, the ``COMPUTE`` behind a ``DRAIN``, the clock gate
enable of each stage, and the valid and shift flags. The top's own paths
that miss at its first placed trial are fixed in the RTL where they are
logic, by a decision registered a cycle early where the slot costs below
still hold, and in the floorplan where they are wire.

Issue slots of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The slot decision at edge -1 and the bank reads at edges 0 and 2 do not
move, so the conflicts and their look-ahead (Engines) are those of the
1.0 GHz grade. The idle slots of the interface note's table hold in the
grade without change. A 256-group ``COMPUTE`` behind a 256-beat ``LOAD_A``
of the other bank costs no idle slot, a ``LOAD_B`` of 256 beats costs 256
and a ``DRAIN`` 32, which rests on the drain credits below. The
testbench measures each cost as the difference between two command streams
(``slots``, ``drain_load``, ``drain_stall``).

Drain credits
~~~~~~~~~~~~~

A shift is issued only while the drain unit holds a credit, and the credit
comes back when the shift's beat leaves with ``dr_ready`` high. The credit
count is therefore the length of that loop in cycles. With fewer credits
the shifts stop before the first credit returns, and a ``DRAIN`` costs more
than 32 slots. The loop, counted from the cycle in which a shift is
decided:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Ends at edge
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - 0
     - -1
     - shift decided, credit taken
     - the same
   * - 1 to 6
     - 0 to 5
     - shift flag down the pipeline (``op_shift`` launched at edge 1)
     - the same
   * - 7
     - 6
     - accumulators shifted, ``dr_word`` sampled
     - flag at the addend stage
   * - 8
     - 7
     - both words of the pair held
     - accumulators shifted, ``dr_word`` sampled
   * - 9
     - 8
     - beat loaded into the output register
     - both words of the pair held
   * - 10
     - 9
     - beat taken with ``dr_ready`` high, credit back at the cycle's end
     - beat loaded into the output register
   * - 11
     - 10
     - credit used again
     - beat taken with ``dr_ready`` high, credit back at the cycle's end
   * - 12
     - 11
     -
     - credit used again

The first shift of a pair waits for the second one's word, and the second
one's beat leaves one cycle after the first one's. With the shifts back to
back, each beat is therefore on ``dr_data`` after edge 8 of its shift
(edge 9 in the grade). ``rtl/mxu_seq.sv`` carries the flags and
``rtl/mxu_drain.sv`` the capture, the pair buffer and the credits.

A credit is out for 11 cycles at 1.0 GHz and 12 in the grade, so the grade
has 12 credits. Any stage added to the loop later adds a credit with it.
When ``dr_ready`` falls, every credit that is out stands for a beat in
flight or in the buffer, so the buffer holds at least as many beats as
there are credits. It holds an output register and pair entries of two
beats: 1 + 2 x 5 = 11 beats at 1.0 GHz and 1 + 2 x 6 = 13 in the grade.

With 11 credits the grade would issue shifts 0 to 10 in cycles 0 to 10 and
none in cycle 11, shifts 11 to 21 in cycles 12 to 22, and shifts 22 to 31
in cycles 24 to 33. A ``DRAIN`` would then take 34 slots, and the next
``COMPUTE`` would start two cycles late.

Port inputs
~~~~~~~~~~~

The top's port inputs lose their time to hold delay, not to logic or wire.
Their registers already stand at their pins, and the delay cells that meet
hold at FF against the minimum input delay of 0 were placed in release 1.3
with a hold aim of 20 ps (30 ps on the fill inputs). Each such cell costs
about three times as much setup at SS as it gives hold at FF. The grade
treats the port inputs as a class of their own:

* The hold aim at a port input bounds the delay cells that the routing
  stage leaves on it. The first pass derived the fill inputs' aim from the
  difference between the routing stage's timer and sign-off measured in
  release 1.3 (6.2 ps), the cost of a removal beyond its cell's own delay
  (10 ps) and 2 ps of margin, 18.2 ps against release 1.3's 30 ps. With
  the grade's final tile the difference at these ends was 7.3 ps, and the
  fill inputs' setup at SS fell to -1.5 ps in sign-off. Routed trials on
  that tile set the aim at 16.0 ps:

  .. list-table::
     :header-rows: 1

     * - Aim
       - Func setup at SS
       - Hold at FF
     * - 18.2 ps
       - -1.5 ps
       - +11.0 ps
     * - 16.0 ps
       - +12.9 ps
       - +8.9 ps
     * - 15.0 ps
       - +14.4 ps
       - +8.0 ps
     * - 12.0 ps
       - +2.9 ps
       - +5.8 ps

  At 12 ps the ECO stage's hold repair put delay cells back. The other port
  inputs keep the repair's general aim of 20 ps.
* The port registers were planned on an early branch of the clock tree,
  since a shorter clock latency at the register needs less hold delay
  ahead of it. It was not built: with the aim above the fill inputs meet
  +10 ps of setup at SS and +8 ps of hold at FF without it.

Hold at FF is still signed off with the 8 ps uncertainty of the limits.

Reset and bridge bound
~~~~~~~~~~~~~~~~~~~~~~

The paths from ``rst_n`` and ``reg_rst_n`` to their first synchronizer
stages, and the register bridge's crossings in both directions, are bounded
at 1.0 ns, and the grade keeps 1.0 ns. The bound comes from the bridge, not
from the compute period. The compute end takes the held address and data
two ``clk`` edges after the request toggle arrives, which is at least
1.67 ns at 0.833 ns, so 1.0 ns leaves the synchronizer its margin. Tied to
the period, the bound would put the top's worst shift path (``rst_n`` to
``addr_hold_q``) at about -88 ps.

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

The tile keeps the 1.0 GHz tile's height of 109 rows. Its die is 31.59 um
tall (109 rows of 0.27 um and two margins of 1.08 um), so the stack's
height, the feedthrough's length and the B broadcast stay as in release
1.3. The width is what 58% starting utilization of the grade's scan
netlist gives over that height, in 16 column slices of whole sites. The
slices stay in order from west to east, with ``b_in`` over each column on
the north edge and ``b_out`` below it on the south edge within one track.

The register bands of a slice start at these shares of the core height,
counted from the north. Rows are numbered from 0 at the north edge.

.. list-table::
   :header-rows: 1

   * - Band
     - Share
     - Rows
     - Registers, and their place across the slice
   * - Operand
     - 6%
     - 7 to 22
     - ``operand_a0_q`` and ``operand_b0_q`` at 25%, ``operand_a1_q`` and
       ``operand_b1_q`` at 75%
   * - Product
     - 48%
     - 52 to 67
     - ``product0_q`` at 25%, ``product1_q`` at 75%
   * - Addend
     - 64%
     - 70 to 86
     - ``addend_q``, 17 bits in one stack at 50%
   * - Accumulator
     - 80%
     - 87 to 102
     - ``acc_high_q`` at 25%, ``acc_low_q`` at 75%

The multipliers take rows 23 to 51, between the operand and product bands.

The B feedthrough buffers stand at the north edge over four rows instead
of one. The buffer of B row r of a bit goes in row r, at the x of its
pins, so that their supply current spreads (Power, drop and leakage of the
grade).

The tile's B ports take these budgets, counted from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Derivation
   * - ``b_in``
     - 545 ps input delay
     - about 125 ps through the feeder band from edge 3, and seven
       feedthroughs of 60 ps above ``u_tile_7`` (release 1.3's took about
       40 ps each)
   * - ``b_out``
     - 198 ps output delay, 8 ps minimum
     - ``b_out`` must leave within 605 ps of the mean clock arrival
       (545 + 60 ps), with the 30 ps of setup uncertainty given back
       (833 - 605 - 30 ps)

``u_tile_7`` then has 258 ps from ``b_in`` to its operand registers
(833 - 545 - 30 ps), against 320 ps at 1.0 GHz. The other tile ports keep
the 1.0 GHz budgets, since they are set by wire in the top.

The top keeps the 1.0 GHz arrangement: the north band, the macro row, the
feeder band, the stack with its west and east columns, and the south strip
of fill stage 1. Its outline is what 52% starting utilization outside the
stack gives, with channels of 5 um between the tiles. Stage 1 fill flops
stand within 5.4 um of their pins, as in release 1.3. Both levels carry
spare clusters of about 1.5% of their standard-cell area, and the top the
eight revision tie pairs.

The grade's tiles are wider than the space that the macro row leaves
beside release 1.3's side columns. The core width is therefore set by the
stack, and the east column keeps release 1.3's width of about 20 um
(``east_column_min``), so that the drain unit stands on about 73 um of it.
With the column at its least width of 5 um the unit stood on 141 um, and
the read multiplexers of its buffer missed by 331 ps at placement. The
wider core left the south strip 13 rows tall, and the first M8 supply pair
then reached over the stack's south edge, where 210 cut spacing faults
stopped the routing ECO. The strip keeps release 1.3's 15 rows
(``south_strip_min``). Every scan chain starts in the band nearest the
north edge, so the scan inputs stand on the west edge beside the north
band. At the south end of that edge the input of chain 6 missed by 366 ps
at placement.

The tree builder puts the leaf buffers of the drain entries' gated clocks
on the rows just outside the east column's band, since its buffers belong
to no band and the legalizer keeps such cells out of one. In the grade one
of them stood 43.6 um from its 50 flops, whose clock pins read 67.3 ps of
slew at TT against sign-off's 60 ps. The grade's routing stage therefore
moves a leaf buffer whose flops read more than 70 ps of slew at SS on the
global routes (``clock_leaf_slew``) to the middle of its flops and into
their band, after the repairs on the global routes and before
legalization and detailed routing. Only that buffer reads over 70 ps; at
60 ps four leaves moved, and the mean clock arrival that the port budgets
count from moved with them.

The grade's die sizes follow from its first synthesis by these rules. They
are frozen with the grade's RTL after its first full pass and then held as
die-area goals in the limits.

Power, drop and leakage of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power at the workload grows with the clock, so the grade's budget is the
energy of a multiply. At the workload and TT it is at most 1.10 times
release 1.3's, which drew 108.58 mW for 256 multiplies a ns (0.424 pJ). At
1.2 GHz, 307.2 multiplies a ns, that is 143.3 mW, so the top with its tiles
must draw at most 143 mW. Release 1.3 scaled to 1.2 GHz would draw about
130.1 mW (its dynamic
power times 1.2, with its 1.1 mW of leakage at TT unchanged). The addend
registers add about 5.7 mW, which leaves about 7 mW for the faster
multiplier and the repairs.

The drop and power analyses take 3.6 mW for each 256x128 macro and
1.2 mW for each 256x32, because each access takes the same energy at 1.2
times the rate.

The static drop budgets stay 0.5% in the tile and 2.5% in the top.

* The top read 2.01% on its worst rail (VSS in the south strip) in release
  1.3. At the 1.32 times the power that the energy budget allows
  (143.3 / 108.58 mW), that becomes about 2.65%. M8 already carries straps
  of its widest rule at its least wide-metal spacing over the whole core,
  and M9 straps wider than 2 um break the spacing rule between wide
  straps (M9.S.8). With release 1.3's grid sign-off run 9 read 3.91% at the
  west edge of the feeder band. The grade's first fill gap stands 12.3 um
  from the core's west edge (6.2 um in release 1.3), and north of the
  repeater rows the rails there ran 12.3 um to their first M5 pair. The
  grade's grid adds an M5 pair midway between the edge and the first gap,
  puts VDD on the westmost M9 strap so that the middle VDD bump column
  stands 5 um from the tiles' middles, puts VDD on the side of each M7 pair
  over a tile that faces the tile's middle, and gives the V6 arrays on the
  tiles' pins 21 cuts. A routed trial read 2.33% on VDD and 2.36% on VSS,
  worst at ``u_tile_7`` and in the south strip. Each change is a setting
  of the grade, and the 1.0 GHz grid is unchanged.
* The tile read 0.359% in release 1.3, at the row of B feedthrough buffers.
  A grade tile draws about 1.3 times the current, and with release 1.3's
  M6 pitch of 5.4 um the topmost VDD strap lay 4.8 um below the
  feedthrough rows, which read 0.499% in run 9. The grade's M6 straps
  stand 5.184 um apart, so that a VDD strap runs 0.6 um below those rows,
  and the tile reads about 0.31%.

The grade's tile keeps its leaf clusters to 32 registers at most, where the
tree builder's own held about 16 in the slices. That takes the tile's clock
buffers from 113 to 100 and its clock power from 1.25 to 1.10 mW, the main
part of the 0.21 mW that the tile saved against run 9.

SLVT cells stay at or below 28% of each level's cells, for the cluster's
leakage budget. Leakage at each corner is reported beside the 1.0 GHz
grade's, and the tile's leakage recovery stage runs on the grade as well.

Layout revision of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x4D58_4010 in the grade. ``ID[15:8]`` is 0x40, base-layer
revision 4 in bits 7:4 of that byte and metal revision 0 in bits 3:0.
Base-layer revisions are numbered across both grades, so that one number
names one set of base layers. A new base layout of either grade takes the
next free number, and a metal fix raises the metal nibble of the layout it
changes. The interface note (Register port) lists each layout's ``ID``
with its grade. With ``MXU_GRADE_1G2`` defined, ``METAL_REVISION`` in
``mxu_release_pkg`` is 0x40, and the testbench and the model take the
expected ``ID`` from it.

Verification of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench runs on the grade with the define and ``+period_ns=0.833``.
A 4.0 ns ``reg_clk`` is no whole number of 0.833 ns cycles, so the phase
between the clocks moves from one ``reg_clk`` edge to the next. The bench
of release 1.3 assumed a fixed phase in two places, which the bench now
handles at any period:

* The race of a ``DRAIN`` against a read and a write of 0x2 to ``ERROR`` in
  the ``registers`` run started each access at the next ``reg_clk`` edge.
  At 0.833 ns the bridge then acted on the read and the write of one offset
  in different ``clk`` cycles (at offset 5 the read acted 9 cycles after
  the start and the write 8), and the run failed. Each access now starts at
  the first ``clk`` fall after a ``reg_clk`` edge whose next edge, which
  takes the access, lies in the last quarter of a ``clk`` cycle, and as
  many whole ``clk`` cycles after the start as for the accesses before it.
  At 1.0 ns every edge qualifies, so the run is unchanged. At 0.833 ns the
  reads see the set up to offset 4, and at offset 5 the set and the clear
  meet and the bit stays set.
* A reset pin that the bench changes at the very instant of a rising
  ``reg_clk`` edge gives the register end no defined first edge. In the
  gate-level ``reset_both`` run from one random start, the release of both
  pins fell on such an edge, the netlist left reset one edge before the
  bench's model, and the bench saw a bridged access acknowledged 3 edges
  after the take it expected. The bench now moves such a change an eighth
  of a ``clk`` cycle later, and a release waits at least as long as its
  fall did, so the low time never drops below the minimum. At 1.0 ns the
  pins never change on a ``reg_clk`` edge.

The least acknowledge time that the bench holds a bridged access to is the
edge that the interface note derives from the two periods (Register port),
the fourth in both grades. With these changes coverage and mutants pass
on each grade level with every run, and a mutant draw aimed
at the grade's new lines (``signoff/mxu_top_1g2_pipe.toml``) must land
there and be caught.

In CI on commit e9fa36b coverage and mutants passed at both grade levels
with the ``registers`` run left out, and the aimed draw put 12 of its 54
mutants on the new lines: 10 caught (among them the multipliers' operands,
the addend's inputs, the credit count's ``shift_issue`` and the addend
stage's valid and shift flags) and 2 set aside by the sign-off command
(the addend gate's enable stuck at 1, which changes power only). The
grade's survivors:

* ``product_shift_q`` and ``operand_shift_q`` set, or their reset lost,
  while the group reset is asserted (tile, top and aimed draws). The
  reset clears the accumulators with priority over a shift, and the flag
  has flushed by the time the reset ends, so no output can show it.
* ``addend_shift_q``'s reset lost (tile draw). The same reasoning holds
  one stage later.
* ``u_seq``'s ``ahead_now == 1`` stuck at 1 in ``run_early`` (aimed draw),
  logic of both grades: an early group 0 that the load does not confirm is
  cancelled and issued again, so only an extra A read shows it.
* ``u_load.ahead_q[3]`` and ``u_cmd.loads_open_now[3]`` stuck at 0 (top
  draw), survivors of the 1.0 GHz grade listed under Verification, and the
  feeder row gate's ``!rst_n`` stuck at 1 (top draw), which is not
  analysed.
* Seeds 1 and 2 of the aimed draw, which ran without the ``registers``
  run, left five more survivors that are not analysed: ``u_feed``'s
  ``rst_n`` pin stuck at 1 (seed 1), ``group_reset[0]`` stuck at 0 in the
  logic of ``u_tile_4``'s ``operand_valid_q`` (seed 1), the reset
  condition stuck at 1 in the logic of ``u_seq.read_q`` (seed 2),
  ``ahead_now == 0`` stuck at 0 in ``u_seq.complete`` (seed 2), and
  ``!rst_n`` stuck at 0 in the enable of drain entry 3's clock gate (seed
  2). Seed 2's ``addend_shift_q`` set during the group reset falls under
  the reason for the shift flags above.

Seeds 1 and 2 of the aimed draw ran once outside CI on the RTL before the
credit count took its select form. Seed 1 left ``!valid_q`` stuck at 0 in
the drain's ``load_out`` uncaught: ``dr_valid`` then waits for
``dr_ready``, which breaks the rule that a beat is offered whatever
``dr_ready`` does. The bench's drain check (Verification) now catches it
in the ``backpressure`` run of either grade, where ``dr_ready`` is held at
0 while a ``DRAIN``'s beats are due. The
project's checks (plan, slices, pins, spares, SLVT share, leakage,
scan shift through every chain, four-state reset, flat timing at SS and FF
in both modes, and the timer comparison) run on both grades. ``make
signoff`` signs off all four levels, and a release holds both grades.

The flat check times the top with its eight tiles as modules, by the rules
that sign-off times each level by: each level's final wires as OpenROAD
extracts them from its DEF, and each input of a gate timed alone. The
layout tool's own extraction put the top's fill stage 1 flops' clock 19 ps
early at SS, and its default of timing inputs that carry one signal as
switching together read the grade's accumulate chains 76 ps slower than
sign-off (``runs/grade_3_flat.rst``). The joint switching of a gate's
inputs is therefore not judged by any check. The top's port budgets count
from the register nearest the mean clock arrival, which in the stack takes
in the tiles' registers, so the fill inputs' hold at FF reads a few ps
lower there than in the top's sign-off.

Power recovery (release 1.5)
----------------------------

One unit serves each of the die's 24 clusters, so release 1.5 is a power
recovery of both grades as their next base layers: the same function,
ports, pins, outlines, memories, modes and timing margins as release 1.4,
at lower power at the workload. The testbench stays locked as it stands.

Figures
~~~~~~~

*Own logic* is the eight tiles and the top's own cells: the top's power
run less the SRAM macros' estimate. The top's sign-off run counts each tile
copy at the power of the tile's own sign-off run, so the SRAM estimate is
the top's macro power less eight times the tile's. A tile report of a run
with ``--only`` is not counted, and ``flow/power_table.py`` then adds the
eight tiles itself. Sign-off's power is zero-delay activity
on the bench's uniform random operands, so a saving that counts comes from
clock, register and functional switching; glitch and zero-operand ideas,
and registers removed ahead of deep logic, are judged by a separate timed
estimate that counts toward no target. Energy is power times the run's
``workload_ns``, with ``bench_cycles`` unchanged.

The *second activity* is the locked bench's run ``test=random,seed=1``:
24 rounds of random commands with command gaps up to 40%, load gaps up to
50%, drain stalls up to 60%, register accesses and both data modes, where
the workload runs computes back to back. It is named here before any
trial. Its power comes from a tile run and a top run of their own
(``signoff/*_act2.toml``, ``--only power``, each in its own folder under
``build/power_act2``), the top's naming the tile's report of the same
run (``make power-act2``).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - 1.0 GHz
     - 1.2 GHz
   * - Own logic at the workload, TT
     - at most 61.58 mW (94% of 65.51)
     - at most 84.63 mW (94% of 90.03)
   * - Block at the workload, TT
     - at most 104.65 mW
     - at most 136.04 mW
   * - Own logic's share of the workload's energy, ``bench_cycles``
       unchanged
     - at most 94% of release 1.4's
     - the same
   * - Own logic at the second activity
     - not above release 1.4's on the same run
     - the same
   * - SRAM macros' estimate
     - not above 43.07 mW
     - not above 51.41 mW
   * - Leakage at SS of each level
     - not above release 1.4's
     - the same
   * - ``ID``
     - 0x4D58_3010 (base-layer revision 3)
     - 0x4D58_4010 (base-layer revision 4)

Everything else holds as in release 1.4: function, throughput, latency
(read to accumulator at most 8 cycles, fill exactly 2), the locked limits,
the die-area goals, SLVT at most 28%, setup at least +10 ps and hold at
least +8 ps at every level, in every mode and in the flat check, and drop
within each level's share. Release 1.4's three margins under those aims
(grade top shift setup +3.2 ps, grade flat hold +5.3 ps, grade top VSS
drop 2.45%) may not get thinner.

Each level's outline and rows are fixed in its settings at release 1.4's
values (tile 109 rows of 107 and 121 sites a slice; top cores 119.718 x
404.730 and 131.706 x 395.820 um), and ``make lef-check`` holds each LEF's
outline and pin shapes to the table written from release 1.4's
(``runs/release_1_4*.pins``, by ``flow/lef_pins.py``). Utilization stays
inside each plan check's window (58% and 52%, plus or minus one point).

Changes
~~~~~~~

Each change starts from a line of release 1.4's power reports
(``runs/power_1_baseline.rst``) and was judged on routed trials at both
activities (``runs/power_2_trials.rst``). Three are kept, both grades
sharing the RTL:

* **Upper half of the accumulator on its own gate.** A register bit draws
  about 1.2 uW of clock-pin power at 1 GHz whatever its data, and the
  accumulators' upper halves were clocked in every group while they change
  only when the low sum's carry is not one (9.7% of the workload's
  accumulations, by the bench's operand distribution). ``mxu_column`` keeps
  the accumulator as ``acc_low_q`` and ``acc_high_q``. The sign extensions
  enter as a constant (a signed word x is x with its sign bit inverted,
  read unsigned, less half its range), so the upper half adds the low sum's
  carry less one. Its clock gate, on the tile's clock beside the group's
  gates, opens when the group's gate does and the carry is not one, or for
  a shift or the reset, and keeps its test enable on ``scan_en``. A gate
  behind the group's gate put the upper halves' registers a level deeper
  in the tree and cost the grade tile 7 ps of setup (+14.3 ps against
  +21.4 ps).
* **A operands shared in pairs of columns.** The two columns of a pair
  multiply the same two A values, which each column registered. In the
  first ``SHARED_PAIRS`` pairs from the west the even column's registers
  serve both (``mxu_tile``), and synthesis then shares the A side of the two
  multipliers too. All eight pairs take the tile 3.4 points under its 58%
  window, so the 1.0 GHz tile shares two pairs (57.30%) and the grade six
  (57.27%). The pair's registers stand at 75% and 125% of the even slice
  (``pair_share``).
* **Leaf clusters of 32 in the 1.0 GHz tile**, as in the grade since
  release 1.4.

The grade's leakage recovery keeps +18 ps instead of +25 ps, since its tile
closes at about +21 ps and the upper-half gates' enables came out in SLVT.

Tried and not kept, each with the trial that judged it:

* The sign extensions as a constant in a single 32-bit sum, without the
  split, which saved no power: 1.0 GHz tile +0.018 mW, grade +0.058 mW.
* An enable read from the top four bits of each word (a sum of nibbles
  from 16 to 29, 30 in the grade, keeps the carry at one), which opens the
  gate in 17.7% of accumulations: +0.05 mW at 1.0 GHz and +0.29 mW in the
  grade against the exact carry, and more leakage.
* Clock gates inferred by synthesis for the top's enable registers (14
  gates over 183 bits): 0.07 to 0.08 mW less at the workload, but slew
  limits missed at 1.0 GHz and the fill inputs' setup and hold in the grade.
* More shared pairs than the window allows. Three at 1.0 GHz read 0.13 mW
  lower in their trial, whose plan check failed its window at a reading of
  57.00% (the bound, 57%, rounded).

Tile survivors
~~~~~~~~~~~~~~

The tile's mutant draws of release 1.5 (default seeds, both grades) leave
five survivors on the new gate, all of which open the upper half's gate in
more cycles without changing a port: ``reset``, ``high_changes`` (where it
is assigned and in the enable) and ``high_changes | shift`` stuck at 1, and
``low_sum[16]`` stuck at 0 in ``high_sum``, which matters only when the
carry is one and the gate is then shut. ``make survivor-proofs-tile``
proves each, planted in its one column, equal to the unpatched tile at the
tile's ports from a reset of 32 cycles, at both grades, and finds a planted
fault that takes the group's enable out of one column's gate
(``tools/survivors.rst``).

Verification
------------

The reference model (``model/``) computes the unit's result as if its
commands ran one after another in command order, which the conflicts keep
at the banks. Its slot-timing model derives the idle slots of the interface
note from the rules. The top-level testbench (``tb/``) was written from the
interface note, has its own model of the unit and checks every port
against it. It runs under the sign-off command in Verilator and in the
team's simulator, four-state and from random two-state starts.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - ping-pong streams of 4 and 12 computes with 256-beat loads, a B
       reload and drains; prints the multiply rate from the difference of
       the two streams, the column count and the measured fill latency
   * - ``slots``
     - idle slots at a bank exchange (0), for a B reload (256) and
       between the DRAIN commands around a one-group COMPUTE (32), then
       the early-start cases: a COMPUTE behind a LOAD_B reads A in the
       cycle of the load's last beat, with one-beat reloads between
       computes, one to four groups followed by each kind of command, the
       beat in the cycle before the read, the beat late so that the early
       group is cancelled, and a LOAD_A before the LOAD_B on the same bank
       and on the other (``+test=early_start`` runs these alone)
   * - ``drain_load``
     - a LOAD_A behind a DRAIN overlapping the drain
   * - ``drain_stall``
     - a DRAIN between computes costs 32 slots; ``dr_ready`` dropped in
       every cycle of the overlap
   * - ``backpressure``
     - random gaps on every port
   * - ``commands``
     - every reserved opcode, ``ERROR``, address wrap, counts of 1 and
       256, queue depth, accumulator wrap past 2^31
   * - ``registers``
     - the register map, unused addresses, back-to-back accesses
   * - ``reset_compute``, ``reset_register``, ``reset_both``
     - each reset alone and both together at their minimum length, idle
       and in mid-traffic, swept over every cycle of a register access,
       with an access on each port in the first cycle after the reset.
       ``reset_compute`` also holds a compute-domain read across ``rst_n``,
       released at each ``clk`` phase of ``reg_clk``.
   * - ``random``, ``random_reset``
     - random command streams with back-pressure, without and with resets

Every run also holds the ports to the interface note in every cycle. Two of
those checks depend on the grade or came with it:

* A bridged register access is not acknowledged before the edge that the
  interface note derives from the two clock periods (Register port).
* ``dr_valid`` holds through each cycle, holds until its beat is taken, and
  rises whatever ``dr_ready`` does. The bench counts the cycles in which
  the oldest beat due is not offered and fails past 32, to which a
  ``DRAIN``'s first beat adds the groups of the ``COMPUTE`` commands taken
  since the ``DRAIN`` before it. A beat counts as due once no earlier load
  waits for beats. The engine's take and a ``DRAIN``'s first two shifts took
  at most 13 of those cycles in the runs of either grade, and the
  ``backpressure``, ``commands`` and ``registers`` runs hold ``dr_ready`` at
  0 for 100 cycles or more while beats are due.

``make bench-faults`` (``tests/bench_faults/bench_faults.mk``) shows each
of these checks, and the ``slots`` run's one-group check (below), failing
once on a broken copy of the RTL, at both grades. A
target passes only if its run fails with the check's own message.

.. list-table::
   :header-rows: 1

   * - Target
     - Change in the copy
     - Run
     - Check that fails
   * - ``bench-fault-clear-wins``
     - the clear of ``ERROR.empty_drain`` wins over the set
     - ``registers``
     - the ``empty_drain`` race, where set and clear meet
   * - ``bench-fault-ack-sync-stage``
     - one synchronizer stage on the bridge's acknowledge toggle
     - ``registers``
     - earliest acknowledge (3 edges against 4)
   * - ``bench-fault-drain-valid-waits``
     - ``!valid_q`` stuck at 0 in the drain's ``load_out``
     - ``backpressure``
     - a due drain beat not offered
   * - ``bench-fault-late-complete``
     - a one-group ``COMPUTE`` with no load ahead completes a cycle late
     - ``slots``
     - idle slots of a one-group ``COMPUTE`` between ``DRAIN`` commands

Each has a ``-1g2`` twin, which builds the copy as the 1.2 GHz grade.

Mutant survivors of the draws so far, each without a test that can reach
it:

* ``u_load.ahead_q[3]`` and ``u_cmd.loads_open_now[3]`` stuck at 0: these
  count commands of the other engine, and a queue of four plus the active
  commands never takes them past 7.
* ``product_shift_q`` of a tile's column group set during reset: it shifts
  accumulators that the reset has just cleared, so no port sees it.
* Mutants that hold ``scan_en`` or ``test_mode``: both are 0 in every
  functional run and are exercised by the scan shift check of the netlists
  instead.

The bench of release 1.2, which release 1.3 keeps unchanged, adds to
``registers`` the cases of ``ERROR.empty_drain``: a ``DRAIN`` after reset,
after a ``DRAIN``, after a ``COMPUTE``, queued behind a ``DRAIN`` or a
``COMPUTE`` that a full drain buffer holds back (the bit follows the take,
not the transfer), loads and a dropped command between two ``DRAIN``
commands, each bit's write-1 clear alone with both set, and a set and a
clear in one ``clk`` cycle. For the last, a ``DRAIN`` is sent 0 to 15 cycles
after a read and then after a write of 0x2 that start at one ``clk`` phase
of ``reg_clk`` (Verification of the grade); the reads must turn from 1 to 0
within the sweep and the writes leave the complement, so the offset at
which they meet keeps the bit set.
The bench's own expectation of ``ERROR`` knows both bits in every run.

The default mutant draw of the top lands no mutant on the new lines.
``make ci-mutants-cmd`` (in CI) runs a draw aimed at the command block
(``signoff/mxu_top_cmd.toml``, ``[[mutants.keep]]`` on every other module
under the top, default seed), and ``tests/mutants/check_draw.py`` requires
at least one of its mutants on the lines of the new logic, each caught. It
also fails on the draw's table with those rows taken out. On the RTL of
release 1.3 the draw caught 26 of 30 mutants over all modules and 20 of 20 in
control logic, and one landed on the new logic (``!computed_q``
stuck at 1 in the set of ``empty_drain_q``, caught by ``registers``). Its
four survivors:

* ``u_cmd.loads_open_now[3]`` and ``u_cmd.ahead_now[3]`` stuck at 0, which
  count commands of the other engine and never pass 7, as above.
* ``a_enable[0]`` of the top stuck at 1, which keeps A bank 0 enabled while
  idle. Such a read drives only the bank's data outputs, which no stage
  takes unless it issued the read, so it changes power and no port.
* Bit 5 of ``u_cmd.load_next_last``'s default inverted. The default is
  taken only when no load command waits, and the load engine reads
  ``load_next_last`` only when it takes a waiting command.

The same draw with ``--seed 1`` and ``--seed 2`` was run once outside CI.
Each put one mutant on the new logic (the ``ERROR`` address of the clear
stuck at 1, and the ``DRAIN`` flag of the set stuck at 1), and
``registers`` caught both. Their other survivors change no port:

* ``load_next_valid`` stuck at 1 in ``load_leaves`` (seed 1). The load
  engine raises ``load_take`` only together with ``next_valid``, so the
  term changes nothing. An equivalence check of the top, with the tiles
  and macros as black boxes and the registers matched, proved this once
  outside CI. The sign-off command's own proof cuts the load engine out and
  cannot decide it.
* ``compute_oldest[0]`` stuck at 1 in the select of ``compute_next_drain``
  (seed 1) and of ``compute_next_ahead`` (seed 2). An entry's age bits are
  copied from the valid bits when it is written, and every other entry
  clears its bit of the entry about to be written, so the valid entries
  are in a total order, and while any compute entry is valid exactly one
  is the oldest. Its select comes after entry 0's and overrides it. With no
  compute entry valid the two heads differ, but the compute engine loads
  them only when it takes a command, and the set of ``empty_drain`` and
  its ``COMPUTE`` flag need a take too, which needs
  ``compute_next_valid``.
* Bit 3 of ``load_pos_now`` stuck at 0 where a ``COMPUTE`` takes its count
  (seed 1). The position counts loads that have not written their last
  beat, which are at most the three other queue entries and the active
  load when a load command is written, so it never passes 5. As for
  ``loads_open_now[3]``, the bit is never set.
* ``rst_n`` stuck at 1 in the reset of ``ready_q`` (seed 2). In reset
  ``cmd_ready`` is 0, so no command is written, and the queue is empty from
  the first reset edge on, so from the second edge ``ready_q`` takes the
  room of an empty queue, 1, which is its reset value. Only an internal
  reset of a single cycle, from ``rst_n`` low for less than the minimum,
  could show it.
* ``a_read[1]`` stuck at 1 in ``a_enable[1]`` (seed 2). Bank 1 of A then
  reads in every cycle without a write. The feeders take bank 1's data only
  in the cycle after a read that the compute engine issued on it, from that
  read's address, so, as for ``a_enable[0]``, power changes and no port.

``make survivor-proofs`` (not part of CI) tries to prove the last four of
these at the top's ports: a patched copy of the RTL for each
(``tests/survivors``, ``compute_oldest[0]`` as two cases, one for each
select) is held to the unpatched top with the tiles and SRAM macros as
boxes, first with the registers paired by name and then with every
register free after a reset of the minimum length on both pins. A sixth
patch plants a fault on ``ready_q`` that changes ``cmd_ready``, which the
check must find. In its first run (on the tree of commit b0395ff, 53
minutes on four threads) no survivor was proven, and the planted fault was
found:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
     - What the check found
   * - ``compute_oldest[0]`` in the select of ``compute_next_drain``
     - undecided
     - With paired registers the next values of ``empty_drain_q``,
       ``computed_q`` and ``u_seq.drain_q`` differ in states with no
       partner in the other design; from reset no relation between the
       registers was found within the 900 s budget.
   * - ``compute_oldest[0]`` in the select of ``compute_next_ahead``
     - undecided
     - As above, at ``u_seq.ahead_q``.
   * - Bit 3 of ``load_pos_now`` stuck at 0
     - undecided
     - As above, at bits 3, 7, 11 and 15 of ``u_cmd.ahead_q``.
   * - ``rst_n`` stuck at 1 in the reset of ``ready_q``
     - not equivalent
     - ``cmd_ready`` differs in a trace that holds ``rst_n`` low for a
       single ``clk`` cycle after the first reset, which the interface
       rules out (32 cycles at least). The check cannot hold later resets
       to their minimum. The trace was not replayed in simulation.
   * - ``a_read[1]`` stuck at 1 in ``a_enable[1]``
     - undecided
     - With the macros as boxes the macros' enable pins differ, which says
       nothing of the ports. With the testbench's SRAM models in their
       place the 900 s budget ran out.

The reasons above are therefore still the only argument for these
survivors, and an undecided proof is no proof. A testbench check for each,
and for ``ready_q`` a check that a reset of the minimum length leaves
``cmd_ready`` as the model says, waits for the next change of the locked
testbench. The log lines are in ``tools/survivors.rst``.

``make ci-mutants-early`` (in CI) runs a draw aimed at the early start of a
``COMPUTE`` behind a ``LOAD_B`` (``signoff/mxu_top_early.toml``, every
module under the top but ``mxu_seq`` and ``mxu_load`` kept, default seed),
and ``check_draw.py`` requires mutants on the lines that name ``confirmed``,
``near_active``, ``near_next``, ``load_b_next``, ``load_a_last`` or
``load_b_near``, each caught, and fails on the table without them. At both
grades (``make ci-mutants-early-1g2`` for the grade, outside CI) 10 of its
50 mutants landed on those lines and the early-start cases caught all 10.
Of its other survivors, these change no port:

* ``u_load.ahead_q[3]`` stuck at 0, ``a_enable[0]`` stuck at 1 and an
  inverted ``scan_en`` at a clock gate, as above.
* ``rst_n`` stuck at 1 in the reset of the load engine's ``ready_q``. In
  reset the engine is idle and the queue empty, so from the second reset
  edge ``ready_q`` takes 0, its reset value.

One changes a port: ``a_write_q != '0`` stuck at 0 in the load engine's
busy flag clears ``STATUS`` bit 1 in the cycle in which a load's last A
beat is written, where the interface note has it at 1. A ``STATUS`` read
that samples that cycle shows it: the bridge's timing fixes the ``clk``
cycle that a read samples. The testbench has no such read yet.

The ``slots`` run applies the table's row ``COMPUTE``, ``DRAIN``,
``COMPUTE`` (Ordering and conflicts in the interface note) to a ``COMPUTE``
of one group on each bank. With ``cmd_valid``, ``ld_valid`` and
``dr_ready`` held at 1 and no load ahead, the stream ``COMPUTE`` of 16
groups, ``DRAIN``, ``COMPUTE`` of one group, ``DRAIN`` must be taken in
four consecutive cycles, and the first beats of its two ``DRAIN`` commands
must be 2 x ``COLUMNS`` + 1 cycles apart. On the RTL both gaps read 33
cycles at both grades. ``make bench-fault-late-complete`` runs it on a copy
of the RTL with ``(ahead_now == '0)`` changed to ``(ahead_now == '1)`` in
the compute engine's completion (``tests/slots/late_complete.patch``). A
one-group ``COMPUTE`` with no load ahead then completes in the cycle after
its group instead of with it, so the command behind it is taken a cycle
late, and the run fails with 33 idle slots against 32 at both grades. The
fault's other case, ``ahead_now`` at 15, never occurs, because the count of
loads ahead never passes 7, as above.

``make one-group-check`` (in CI) runs a directed testbench of the same rule,
``tests/slots/one_group_tb.sv``, at both grades, for COMPUTEs of n groups:
the first beats of the ``DRAIN`` commands around one must be
2 x ``COLUMNS`` + n cycles apart. Two streams place one-group COMPUTEs on
each bank between 16-group ones, and every drain beat is also compared
with the bench's own model of C. On the RTL each gap read 33 cycles after a
one-group ``COMPUTE`` and 48 after a 16-group one, at both grades.
``make one-group-fault`` runs it on the copy with the late completion, where
it read 34 cycles after each one-group ``COMPUTE`` and failed at both
grades.

The bench does not cover scan capture or the ``test_mode`` reset bypass,
reset pins that change at other points of a cycle than the falling ``clk``
edge (or an eighth of a cycle after it, off a ``reg_clk`` edge), resets
shorter than the minimum, the 2^32 wrap of ``GROUPS`` and ``COMMANDS``,
or, in release 1.1's bench, an ``ERROR`` set and cleared in one cycle.
``STATUS``, ``GROUPS`` and ``COMMANDS`` are checked exactly only while the
unit is idle, and within bounds during traffic.
