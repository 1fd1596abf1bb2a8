Release 1.2: the two tool rows tried again
==========================================

Release 1.2's fixed top stands open on two goals, ``cells_added`` and
``cells_removed``, which its ``signoff/pending`` lists as ``tool:`` rows:
the frozen check counts a cell whose pins are all open as absent from the
netlist, so revision bit 0's tie-high and tie-low count as one cell added
and one removed although both stand where release 1.1 placed them.

We tried both rows again with the sign-off command of this machine
(``signoff 1.6d``). On a fresh clone of release 1.2's commit d74d215 with
an empty build folder, ``make eco THREADS=3`` rebuilt the tile, release
1.1's top and the metal fix in 8 minutes 8 seconds, and
``signoff run signoff/mxu_top_eco.toml --only frozen,goals`` then gave::

    PASS  frozen       6 of 6 items passed, 78 s
            fail cells_added: 1 (at most 0) [open: tool: frozen counts a cell whose pins are all open ...]
            fail cells_removed: 1 (at most 0) [open: tool: the same count as cells_added ...]

The frozen items (base layers, placement, ports, pins, pin order, outline)
all passed, and the two counts are still 1 and 1, so both rows stand as
written in release 1.2's commit. The other goals of that run reported
figures that a run limited to these two groups does not measure (the bench
and the die area); they were not in question here. Release 1.3 has no
``tool:`` row.
