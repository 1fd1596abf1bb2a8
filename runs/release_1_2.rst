Release 1.2: the release run from a clean checkout
==================================================

We ran ``make tile top handoff signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit d74d215, with an empty build folder and twelve threads,
while CI ran on three more threads in another clone. It took 27 minutes
49 seconds and ended ``signoff: 14 passed, 1 failed``::

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL mxu_top-eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The release bars allow no open item, so the fixed top's two goal rows in
``signoff/pending``, ``cells_added`` and ``cells_removed`` at 1 each, fail
here where sign-off run 5 showed them as open. They are the frozen check's
count of revision pair 0, whose tie-high had an open output in release 1.1
and whose tie-low has one after the fix; ``frozen`` itself found 0 changes
in base layers, placement, ports, pins, pin order and outline, and the ECO
stage counted 0 cells added, removed, resized and moved. Every other check
of the fixed top passed, ``equiv``, ``rtl``, ``gatesim``, ``crossings``,
``drc`` and ``lvs`` among them, and so did the goals of ``ID``
(0x4D58_0110) and of ``ERROR`` after a ``DRAIN`` that follows reset (0x2).

The ``record`` check passed at all three (18, 20 and 22 items), so every
main figure lies within 2% of ``runs/signoff.csv``. The figures equal
those of sign-off run 5 (``runs/signoff_5_eco_1_2.rst``): the tile and the
frozen top as in release 1.1, the fixed top with setup at SS +65.6 ps, hold
at FF +5.5 ps and 112.6 mW at the workload.

The base check passed (``base views equal release 1.1's, 23 files``), so
the tile and the frozen top rebuilt byte for byte from the committed files.
The fixed top's hand-off manifest (``build/handoff_eco/MANIFEST``) equals
the one of sign-off run 5, so the metal fix is rebuilt exactly.

Every project check in the same run passed: slice registers and tile pins,
the top's plan check, SLVT shares (11.3% and 8.7% at both tops), flat
timing of both tops in both modes at SS and FF (setup +16.1 ps, hold
+12.9 ps and +12.8 ps), scan shift through all seven chains (17,462 flops
and 17,466 after the fix), four-state reset of both tops, and the spare
check of both levels and of the fix with its 23 used cells.

CI (``.ci/run``, ``make ci`` with fourteen steps, the patched copy's model
tests and bench among them) passed on the same commit in a clean clone in
12 minutes 20 seconds on three threads.

Not run here: the view check (``make check-views``) of either top.
