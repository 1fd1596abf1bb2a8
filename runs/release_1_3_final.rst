Release 1.3 release run
=======================

Release 1.3 is commit dd4a46e. We ran
``make tile top handoff signoff THREADS=12 SIGNOFF_FLAGS=--release`` on a
fresh clone of it with an empty build folder, with CI running beside it on
three threads. It took 42 minutes 53 seconds and ended ``signoff: 13
passed, 0 failed``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels passed the release bars, ``record`` included, with
``signoff/pending`` empty. Every project check passed: the tile's slice,
pin and output net checks, the top's plan check (stage 1 flops within
3.91 um of their pins) and its moved-flop case, both SLVT shares (4.4% and
7.9%), the tile's leakage at SS (0.0641 mW against 0.102 mW), flat timing
(setup +16.4 ps functional and +71.3 ps shift at SS, hold +14.0 ps at FF),
scan shift through all seven chains (17,466 flops), the four-state reset
check, both spare checks and the timer comparison.

The clean build gave the figures of sign-off runs 7 and 8: tile setup
+25.0 ps and hold +13.0 ps, power 6.874 mW, drop 0.359%; top setup
+135.5 ps functional and +78.8 ps shift, hold +15.6 ps, power 108.58 mW
with the tiles, drop 2.01% on the worst rail. The top's final DEF equals
run 8's byte for byte, and the hand-off ``MANIFEST`` equals run 7's.

Release 1.3 against its targets, from this run:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Release 1.3
   * - Top hold at FF
     - at least +12.6 ps
     - +15.6 ps
   * - Top setup in shift mode at SS
     - at least +65.6 ps (release 1.2)
     - +78.8 ps
   * - Top setup functional at SS
     - at least +122.0 ps (release 1.2)
     - +135.5 ps
   * - Tile setup at SS, hold at FF
     - at least +20.8 ps, +11.3 ps
     - +25.0 ps, +13.0 ps
   * - Flat setup, hold
     - at least +16.1 ps, +12.8 ps
     - +16.4 ps, +14.0 ps
   * - Tile leakage at SS
     - at most 0.102 mW
     - 0.0641 mW
   * - Power at the workload, TT
     - at most 109.69 mW
     - 108.58 mW

CI (``.ci/run``, 15 steps) passed on the same commit in another clone, in
37 minutes 35 seconds on three threads while this run went on
(``ci: 15 passed, 0 failed``).
