Power recovery 3: sign-off run 11
=================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on a clean clone of
99a7b62 with an empty build folder and HOME, started beside CI (which
passed on the same commit, 23 steps, 29 min 41 s at lowest priority). The
1.0 GHz steps took about 85 minutes. The grade's steps up to its flat check
had ended when this record was written; its later steps (netlist, spare and
LEF checks, timer compare, views, power check, bumps, leakage) are not
given here.

The 1.0 GHz layouts are those of the trials: the tile's power, slacks and
drop equal trial tO's, and the top's equal the top trial on it
(``runs/power_2_trials.rst``). ``ID`` reads 0x4D583010 in the bench, and the
die areas are 2,988.67 and 49,590.94 um2 against the goals of 2,989 and
49,591 um2.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``tile-signoff``
     - SIGNOFF FAIL: 25 passed, ``goals`` failed on ``hold_slack_ns``
       0.011016 ns against release 1.3's goal of at least 0.0113 ns
   * - ``top-signoff``
     - SIGNOFF FAIL: 26 passed, ``levels`` failed because the tile's
       report says FAIL; ``goals`` open on ``power_mw`` 106.2 mW (at most
       104.65) and ``workload_energy_nj`` 689.14 nJ (at most 679.09)
   * - tile and top checks, VT, leakage, flat timing, netlist and spare
       checks, timer compare
     - passed; flat timing func +21.2 / shift +68.6 ps of setup, +11.0 ps
       of hold
   * - ``base-views-check``
     - failed: there is no release 1.5 manifest until a clean build has
       written one
   * - ``check-views``
     - failed: ``reg_req`` max, 3,129.70 ps through the top's views
       against 3,145.05 ps in the block, 0.35 ps outside the -15 ps window
   * - ``lef-check``
     - failed on the top: the pin placer moved 752 pin shapes with the new
       netlist; the tile's LEF equals release 1.4's
   * - ``power-check``
     - failed to run: the second-activity folder did not exist in a clean
       build

Since then: the tops take their core pins from release 1.4's LEF tables
(ee72709, the floorplan's pins equal release 1.4's on this run's netlist),
and the second-activity rules make their folder (3a836c1). The tile's hold
goal is mended by aiming the 1.0 GHz tile's hold repair at 14 ps instead of
13 ps: its routed trial read +14.0 ps of hold, +22.0 ps of setup and
6.571 mW (run 11's tile: +11.0 ps, +21.3 ps, 6.569 mW). The view check on
``reg_req`` is open. CI passed on 3a836c1, which holds the pin and folder
fixes (23 steps, 30 min 12 s beside run 11's grade steps).

Grade
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``tile-signoff-1g2``
     - SIGNOFF PASS (26): 8.895 mW, setup +18.1 ps, hold +9.2 ps, drop
       0.283%
   * - ``top-signoff-1g2``
     - SIGNOFF PASS (28), the release 1.5 goals met: 135.79 mW (at most
       136.04), 735.65 nJ (at most 736.98), 6,446 bench cycles, ``ID``
       0x4D584010; func setup +11.9 ps, shift setup +11.6 ps, hold
       +13.8 ps; drop 2.20% VDD and 2.34% VSS
   * - tile and top checks, VT checks, flat timing
     - passed; flat func +12.7, shift +12.8 ps of setup, +12.4 ps of hold

Own logic in the grade is 135.79 - 122.55 + 8 x 8.895 = 84.40 mW against
the 84.63 mW target. The grade top's three thin margins of release 1.4 all
widened: shift setup +3.2 to +11.6 ps, flat hold +5.3 to +12.4 ps, VSS drop
2.45% to 2.34%. The grade top's pins in this run came from the pin placer
(the pin table came after 99a7b62), so its layout will move with them.
