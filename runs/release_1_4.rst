Release 1.4 release run
=======================

Release 1.4 is commit b0395ff. We ran, from a fresh clone of it with an
empty build folder and an empty ``HOME``::

    make signoff THREADS=11 SIGNOFF_FLAGS=--release

It took 114 min 24 s (6,864 s) and ended ``signoff: 31 passed, 0 failed``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mxu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mxu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mxu_tile_1g2: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mxu_top_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

All four levels passed the release bars, ``record`` included, with
``signoff/pending`` empty. ``lock`` is not applicable in a clone outside
the project's folder. ``signoff lock`` in the project gave LOCK PASS on the
same tree (7 locked files, the testbench unchanged since 1e04962).

Every project check of both grades passed in the same run: slice, pin and
output net checks of each tile; each top's plan check (stage 1 flops within
3.91 um of their pins) with its moved-flop case; SLVT shares (4.4% and 7.9%,
8.3% and 14.5%); the 1.0 GHz tile's leakage at SS (0.0641 mW against
0.102 mW); flat timing at SS and FF in both modes; scan shift through every
chain (17,466 and 19,966 flops) and the four-state reset check; both spare
checks at both grades; the timer comparisons; the view check of each top
at SS, TT and FF; the grade's bump list against its grid; and the grade's
leakage at each corner.

Views
-----

::

    PASS  views equal runs/release_1_3.manifest, 23 files
    PASS  views equal runs/release_1_4_1g2.manifest, 23 files

The 1.0 GHz hand-off equals release 1.3's manifest, and the grade's
hand-off equals the manifest committed in 7af8969, which was written from
sign-off run 10's routed databases. The final DEF and netlist of all four
levels equal run 10's (md5 compared). ``make integration-figures-1g2`` on
the run's build wrote the committed ``doc/integration_1g2`` tables
unchanged.

Figures
-------

Every figure below equals sign-off run 10's (0ad6710), from the levels'
``report.json``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxu_tile``
     - ``mxu_top``
     - ``mxu_tile_1g2``
     - ``mxu_top_1g2``
   * - Setup at SS, functional
     - +25.0 ps
     - +135.5 ps
     - +21.4 ps
     - +12.9 ps
   * - Setup at SS, shift
     - +25.0 ps
     - +78.8 ps
     - +21.4 ps
     - +3.2 ps
   * - Hold at FF
     - +13.0 ps
     - +15.6 ps
     - +12.0 ps
     - +8.9 ps
   * - Power at the workload, TT
     - 6.874 mW
     - 108.58 mW
     - 9.616 mW
     - 141.43 mW
   * - Static drop, worst rail
     - 0.359%
     - 2.01%
     - 0.308%
     - 2.45%
   * - Die area
     - 2,988.7 um2
     - 49,590.9 um2
     - 3,370.8 um2
     - 53,276.0 um2
   * - Placed cells
     - 11,824
     - 16,253
     - 13,030
     - 18,110

Flat timing, setup at SS and hold at FF: 1.0 GHz +25.4 ps functional,
+70.4 ps shift, +13.1 ps hold; grade +16.8 ps, +7.4 ps, +5.3 ps, as in run
10.

CI
--

``.ci/run`` (``make ci``, 21 steps in three lanes) passed on b0395ff in a
second clone with an empty ``HOME``, in 27 min 42 s (1,662 s) at the
lowest priority beside this run (``ci: 21 passed, 0 failed``). The aim of
20 minutes was missed: the layout lane's ``top-ci`` alone took 23 min 12 s
on a machine that the release run kept busy.

What was not run here
---------------------

* ``make survivor-proofs`` and the view check's failure cases
  (``make check-views-faults``) are outside ``make signoff`` and CI. The
  survivor proofs ran once on the tree of b0395ff (none of five proven,
  the planted fault found; specification, Verification).
* The top's DRC deck runs on the sign-off command's draw of its windows, as
  in every run.
* Commits after b0395ff add the survivor proofs (an include line in the
  Makefile, a make include, its script and patches) and change documents
  and records. No rule that ``make signoff`` or CI runs changes.
