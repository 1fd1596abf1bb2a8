Sign-off run 8: release 1.3 after the second review
===================================================

The second review of release 1.3's last change (design review J1 to J6)
led to commits e00aeb2 and cf2359c: the ECO stage's repairs run wherever
the stage reads under its aim, the top's setup floor is 65 ps (aims 16 and
67 ps), the end tables carry the kind of each end, and the timer comparison
stops on a missing corner, an untimed sign-off end, an unmatched pattern, a
stale table or a unit mismatch. The first try of this run stopped in the
tile's ECO stage on a bracket in ``flow/end_slacks.tcl`` (every step then
failed, ``signoff: 0 passed, 13 failed``), which cf2359c mends.

We ran ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a fresh clone
of commit cf2359c with an empty build folder, with CI running beside it on
three threads. It took 48 minutes 59 seconds and ended ``signoff: 13
passed, 0 failed``::

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mxu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The new triggers changed nothing on this design: the ECO report is that of
sign-off run 7 line for line, both final DEFs are byte for byte run 7's,
and ``make handoff`` wrote a ``MANIFEST`` equal to run 7's, so every view
and every figure of run 7 stands (``runs/signoff_7_release_1_3.rst``, with
releases 1.0 to 1.3 side by side). Every project check printed the same
lines as in run 7, and ``runs/signoff.csv`` is unchanged. The view check
passed at SS, TT and FF, and ``make integration-figures`` wrote the same
tables.

The stage timers against sign-off
---------------------------------

``make timer-compare`` now reports cell, macro and port ends apart. Stage
slack minus sign-off's, in ps:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Cell ends
     - Macro pins
     - Port ends
   * - Tile, setup at SS
     - 3,378: -15.00 to +0.56
     - none
     - 532: -23.96 to -14.28
   * - Tile, hold at FF
     - -11.70 to +0.09
     - none
     - -13.49 to -8.49
   * - Top, setup at SS, func
     - 8,034: -17.64 to +0.87
     - 5,224: -9.09 to +0.71
     - 459: -33.62 to -4.43
   * - Top, setup at SS, shift
     - 8,031: -17.64 to +3.10
     - 5,216: -9.09 to +0.71
     - 459: -40.83 to -4.71
   * - Top, hold at FF, func
     - 8,025: -13.46 to +1.80
     - 5,224: -0.38 to +1.63
     - 459: -22.42 to -0.64
   * - Top, hold at FF, shift
     - 8,027: -13.46 to +2.07
     - 5,216: -0.38 to +1.63
     - 459: -22.42 to -0.64

The largest reading above sign-off on a cell end with less than 8 ns of
shift setup is +0.70 ps, and on any cell end of functional setup +0.87 ps.
With the aims of 16 and 67 ps, an end at its aim signs off at +13.9 ps of
hold and +66.1 ps of setup or more, above the goals of +12.6 and +65.6 ps.

Open
----

The items of run 7 stand: the tile's drop rise with its cause, 170 scan
enable buffers in the tile, 4,511 hold cells at the top, and the routing
stage's reading of the fill inputs not measured again.
