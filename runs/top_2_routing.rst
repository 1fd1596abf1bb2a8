Top run 2: the top routes clean
================================

We took the placed top of run 1 through the new clock tree and routing
stages. The tree and its repairs closed at once, but the first global route
ended with overflow, and the floorplan had to change in four places before
the detailed router finished with no violation. All figures below are at the
flow's own extraction, on the routed tile's views.

Free logic outside its band
---------------------------

The first global route ended with 17,706 tracks of overflow on 7,571 gcell
edges, from 153,163 on the first routes::

    [INFO GRT-9011] Tightest area (5.7, 289.6) (8.0, 291.8) um: 801% of what
    detailed routing can fill; 12.6% of the die is above 100%.

That spot is the west column beside the north-west corner of ``u_tile_0``.
The congestion report listed the nets there, and they were the 512 B
feeder outputs, each driven by an inverter standing in the west column and
wired back east to its ``b_in`` pin. The same held at the foot of the drain
band in the east column, where the drain unit's multiplexers stood. These
cells carry no unit's name after synthesis, so they joined no band, and
global placement kept them out of every band region. Some 5,000 cells ended
up in the side columns and the macro channels.

The floorplan now gives such a cell the band of the unit cells that share
its nets, where all of them lie in one band, over a few passes. 4,637 cells
joined a band, and the bands are sized with them. Global overflow fell to
173 tracks with no edge short of tracks.

The fill bus
------------

The detailed router then left 73,026 violations, four fifths of them on
M7. The fill runs had left the stack: the global router had given up the
0.16 um rule on 91 of them and sent them round through the side columns,
and the placer had put the stage 1 drivers up to 18 um from their tracks.
The drivers now stand on their tracks in the rows of the south strip next to
the stack, as the repeaters do north of it. With the wide rule kept, the
global router still counted five tracks for each bit against the four that
the bus leaves, and the detailed router ended with 17,488 violations. At
least width the route left two.

The south strip's grid and the stacked SRAMs
--------------------------------------------

- The tiles cut the south strip's M5 straps short of the M8 mesh, and the
  grid builder added an M8 pair 0.06 um apart, which broke the wide-metal
  spacing. The strip now has its own pair, 0.4 um wide and 0.4 um apart.
- The lowest pin of ``u_sram_a_indices_0`` lies 0.048 um above its edge,
  against ``u_sram_a_indices_1`` below it. Stacked macros now stand six M4
  tracks apart.

.. list-table::
   :header-rows: 1

   * - Route
     - Global overflow
     - Router violations
   * - Placement of run 1
     - 17,706 tracks (route stopped)
     - not run
   * - Free logic in its band
     - 173 tracks, no edge short
     - 73,026
   * - Drivers on their tracks, wide rule
     - 62 tracks, no edge short
     - 17,488
   * - Least width
     - 78 tracks, no edge short
     - 2
   * - Strip pair, stacked SRAMs apart
     - 79 tracks, no edge short
     - 0

Setup slack after routing stayed between +36 and +89 ps at SS through these
runs, and hold at FF between +7 and +15 ps. The least width costs slew on
the long runs, which run 3 takes up. The spacing of the wide fill rule is
still described in the specification's floorplan section, which now differs
from the layout.
