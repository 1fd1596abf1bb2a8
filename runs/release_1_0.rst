Release 1.0: the release run from a clean checkout
==================================================

We ran ``make tile top handoff signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of commit 2a9d7b5, with an empty build folder and
twelve threads. It took 15 minutes 14 seconds and ended
``signoff: 10 passed, 0 failed``, with the release bars of the sign-off
command at both levels::

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed at both levels, so every main figure lies
within 2% of ``runs/signoff.csv``. The figures are those of sign-off run 3
(``runs/signoff_3_clean_checkout.rst``), whose code this commit shares:
setup at SS +20.8 ps in the tile and +40.8 ps at the top, hold at FF
+9.7 ps and +12.6 ps, static drop 0.300% in the tile and 1.53% (VDD) and
2.07% (VSS) at the top, power 7.01 mW a tile and 109.7 mW for the block at
the workload.

Every project check in the same run passed: slice registers on their sites,
north and south tile pins, the top's plan check, SLVT shares (10.9% and
7.2%), flat timing of the hierarchy in both modes at SS and FF (setup
+16.1 ps, hold +6.9 ps), the scan shift check through all seven chains and
the four-state reset check.

``make handoff`` wrote the 21 views of both levels and their manifest into
``build/handoff``. Every file's SHA-256 sum equals that of the views built
from sign-off run 3's build, so the views rebuild exactly from the
committed files. The layout picture in the README, ``runs/mxu_top.png``, is
that of this layout.

Not run here: the view check (``make check-views``), which passed at SS, TT
and FF on run 3's build, and CI, which passed on commit 3de5384 in 7 minutes
41 seconds.
