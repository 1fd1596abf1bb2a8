Sign-off run 5: release 1.2's metal fix of the top
===================================================

We ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a fresh clone
of commit 7f19cb6 with an empty build folder. It rebuilt the tile and the
frozen top to GDS, checked the rebuilt views against release 1.1's, made
the metal ECO of the top, and signed off all three. It took 25 minutes
12 seconds and ended ``signoff: 15 passed, 0 failed``::

    SIGNOFF PASS mxu_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN mxu_top-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

``lock`` was not applicable at the first two levels because the clone had
no copy of the locked limits beside it until the ECO's run started, where it
passed. ``record`` wrote the figures of all three to ``runs/signoff.csv``.

Base
----

The views of both levels rebuilt from the committed files equal those of
release 1.1's release run byte for byte (``make eco-base-check``)::

    PASS  base views equal release 1.1's, 23 files

The check compares the hand-off manifest with ``eco/release_1_1.manifest``,
which ``flow/manifest.py`` wrote on release 1.1's release run of commit
4499d2f. It failed on a changed manifest.

The fix
-------

The metal patch (``eco/release_1_2_metal.tcl``, 86 lines) uses 21 cells of
four clusters of the north band and the revision pair of bit 0, as the
specification's section on release 1.2 lists. The ECO stage reports::

    cells added 0, removed 0, resized 0, moved 0
    nets rerouted 52, router violations 0

The router took a few seconds for the 52 nets, which are the 20 new nets,
the tie nets of the four clusters and the frozen nets that gained or lost
a pin; sign-off's figure counts 53. No metal fill is in the frozen database, so none was renewed; the
filler cells stay. The stage stopped, as it must, on a scratch patch that
moved a spare by a site and on one that named a net that does not exist.

Used spares by cluster, and what is left in the top's bands:

.. list-table::
   :header-rows: 1

   * - Band
     - Clusters
     - Used
     - Left
   * - north
     - 8
     - ``spare_02`` 10 cells, ``spare_03`` 3, ``spare_06`` 1,
       ``spare_07`` 7, of 15 each
     - 4 clusters untouched, 38 cells in the four used ones, 4 of 8 flops
   * - feeder
     - 4
     - none
     - all
   * - east
     - 9
     - none
     - all
   * - south
     - 1
     - none
     - all

The spare check of the fix passed with the 23 used cells listed
(``make eco-spare-check``: 346 cells, 22 clusters, 0 differences).

Frozen check
------------

``frozen`` passed on every kept item, 0 changes each: base layers,
placement, ports, pins, pin order and outline. Its figures are
``cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0
nets_rerouted=53``. The added and removed cells are the two cells of
revision pair 0: the check counts a cell whose every pin is open as absent
from the netlist, and the tie-high's output was open in release 1.1 while
the tie-low's is open after the fix. A copy of release 1.1's final DEF
with only that swap, and no wire changed, gave the same 1 and 1. The two
goals on those figures stand in ``signoff/pending`` with a ``tool:``
reason, and the ECO stage's own count from the database stands in. This is
the only open item of the run.

Timing
------

New paths, from ``build/mxu_top_eco/reports/eco_paths.rpt``:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst new path
     - Slack
   * - setup, SS, func
     - ``take`` to ``spare_06_flop/D`` (``computed_q``)
     - +180.0 ps
   * - setup, SS, func, ``reg_clk`` to ``clk``
     - ``spare_02_flop`` to ``spare_03_flop/D``, against the 1 ns bound
     - +776.9 ps
   * - setup, SS, shift
     - ``rst_n`` to ``spare_02_flop/D``, against the 1 ns bound
     - +61.1 ps
   * - hold, FF, func
     - ``reg_wdata[1]`` to ``spare_02_flop/D``
     - +17.0 ps
   * - hold, FF, shift
     - chain 5 into ``spare_03_flop/SI``
     - +26.7 ps

Clock leaves that the four flops joined, arrival at their sinks in ps:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Sinks
     - SS spread, 1.1
     - SS spread, 1.2
     - FF spread, 1.1
     - FF spread, 1.2
   * - ``clknet_leaf_3_reg_clk``
     - 25, 26
     - 1.2
     - 1.3
     - 1.0
     - 0.9
   * - ``clknet_leaf_30_clk``
     - 26, 27
     - 2.8
     - 3.6
     - 2.0
     - 2.7
   * - ``clknet_leaf_41_clk``
     - 29, 30
     - 0.7
     - 0.9
     - 0.5
     - 0.7
   * - ``clknet_leaf_45_clk``
     - 29, 30
     - 1.2
     - 3.2
     - 0.9
     - 2.4

The top against release 1.1 (sign-off run 4 and this run's ``mxu_top``,
which are equal), from sign-off's ``slack``, ``electrical``, ``ir`` and
``power`` and ``make eco-flat-timing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - setup, SS, func (``fill_in[117]``)
     - +122.4 ps
     - +122.0 ps
   * - setup, SS, shift (``rst_n`` to ``addr_hold_q[3]``)
     - +67.9 ps
     - +65.6 ps
   * - output setup, SS, func (``dr_valid``)
     - +155.3 ps
     - +154.7 ps
   * - hold, FF (``fill_in[145]``)
     - +5.7 ps
     - +5.5 ps
   * - worst slew, SS
     - 232 ps (``fill_repeater_12/A``)
     - 245 ps (``spare_02_aoi21/B``)
   * - flat timing, setup SS and hold FF
     - +16.1 ps, +12.9 ps
     - +16.1 ps, +12.8 ps
   * - static drop, VDD and VSS
     - 1.60%, 2.05%
     - 1.60%, 2.05%
   * - power at the workload, TT
     - 112.56 mW
     - 112.56 mW

Margins given away: 2.2 ps of shift setup, from one more load on each of the
accept nets that load ``addr_hold_q[3]``, 0.6 ps on ``dr_valid``, 0.4 ps of
setup on ``fill_in[117]`` and 0.2 ps of hold on ``fill_in[145]``, neither of
which the patch touches (the cause was not traced), and 13 ps of worst slew on the 75 um net from
``empty_drain_q``'s flop in cluster 07 to the read gate in cluster 02,
which its ``SDFHx1`` drives unbuffered. A first patch took the reset from
``_10381_``, an ``INVx1`` 33 um from cluster 07, and the write data bit from
cluster 01, 12 um west of the accept nets. It cost 36 ps on ``dr_valid``
and 5.6 ps on the shift path; the buffered reset copy ``net2018`` beside
cluster 07 and the move to cluster 02 took both back to the figures above.

Own checks
----------

All passed on the fix: the spare check with its list, the scan shift
through all seven chains (17,466 flops; chains 4, 5 and 6 now hold 110,
1,947 and 1,945), the four-state reset with the patched package (``ERROR``
reads 0x2 after the bench's ``DRAIN`` that follows reset), flat timing in
both modes at SS and FF, and the SLVT share (8.7%). The scan check's count
failed, as it must, on the fix's netlist with release 1.1's chain report.

Not run here: the view check of the fix's timing views, and mutant draws
aimed at the new logic, which ran on the bench's own branch in scratch
configurations (the specification's Verification section).
