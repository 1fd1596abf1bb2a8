Release 1.1: the release run from a clean checkout
==================================================

We ran ``make tile top handoff signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 4499d2f, with an empty build folder and twelve threads,
while CI ran on three more threads in another clone. It took 13 minutes
26 seconds and ended ``signoff: 11 passed, 0 failed``, with the release
bars of the sign-off command at both levels::

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed at both levels (18 and 20 items), so every main
figure lies within 2% of ``runs/signoff.csv``. The figures equal those of
sign-off run 4 (``runs/signoff_4_clean_checkout.rst``): setup at SS
+24.7 ps in the tile and +67.9 ps at the top, hold at FF +11.3 ps and
+5.7 ps, power 7.34 mW a tile and 112.6 mW for the block at the workload.

Every project check in the same run passed: slice registers on their
sites, north and south tile pins, the plan checks with the spares' shares
(1.74% and 1.70% of the placed cells), SLVT shares (11.3% and 8.7%), flat
timing of the hierarchy in both modes at SS and FF (setup +16.1 ps, hold
+12.9 ps), the scan shift check through all seven chains, the four-state
reset check, and the spare check of both final layouts (240 and 346 spare
and revision cells as the spare step placed them).

``make handoff`` wrote the 23 views of both levels, the spare maps among
them, and their manifest into ``build/handoff``. The manifest equals the
one written on the build of sign-off run 4, so the views rebuild exactly
from the committed files.

CI (``.ci/run``, ``make ci`` with twelve steps) passed on the same commit
in a clean clone in 7 minutes 30 seconds on three threads.

Not run here: the view check (``make check-views``), which passed at SS, TT
and FF on the build of sign-off run 4.
