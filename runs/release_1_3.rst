Release 1.3 release run, first candidate
========================================

Commit 5948a10 was the first candidate of release 1.3. Its top failed the
release bars on shift setup, and the release is the later commit recorded in
``runs/release_1_3_final.rst``.

We ran ``make tile top handoff signoff THREADS=12 SIGNOFF_FLAGS=--release``
on a fresh clone of commit 5948a10 with an empty build folder. It took
42 minutes 18 seconds and ended ``signoff: 11 passed, 1 failed``::

    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  goals        10 of 11 items passed, 0 s
            fail setup_slack_ns: 0.064827 (at least 0.0656) [open: +64.8 ps at SS in shift mode ...]
    SIGNOFF FAIL mxu_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The tile passed the release bars, ``record`` included. The top failed them
on its one open goal, setup in scan shift mode, which the release bars do
not let stand open; every other check passed, ``record`` among them (22 of
22). Every project check passed: the tile's slice, pin and output net
checks, the top's plan check and its moved-flop case, both SLVT shares
(4.4% and 7.8%), the tile's leakage at SS (0.0641 mW), flat timing (setup
+16.4 ps at SS, hold +14.0 ps at FF), scan shift through all seven chains
(17,466 flops), the four-state reset check and both spare checks.

This clean build gave the figures of sign-off run 6 at both levels (top
setup +135.5 ps functional and +64.8 ps shift, hold +15.8 ps, power
108.58 mW, drop 2.01%), and its hand-off ``MANIFEST`` is byte-identical to
the one built on run 6's final layout. So it is also the one clean run of
the final top that sign-off run 6 lacked.

CI (``.ci/run``, 14 steps) passed on the same commit in another clone, in
27 minutes 28 seconds on three threads while this run went on.

Not run here: the view check, which ran on run 6's build with the same
views.
