1.2 GHz grade, first full pass
==============================

Both grade levels were laid out from the grade's RTL through GDS and
judged by the sign-off command in both modes. The pass of record is
sign-off run 9: ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a
clean clone of a32d7d8 gave the 1.0 GHz levels, and ``make GRADE=1g2
signoff THREADS=6 SIGNOFF_FLAGS=--record`` on a second clean clone of the
same commit, started beside it, gave the grade's levels. The first run was
stopped once it had finished the 1.0 GHz steps, since the second one was
already building the grade.
The 1.0 GHz part took 58 minutes to the last check and the grade's 64
minutes, side by side. In the grade-only run ``make GRADE=1g2 signoff``
ends ``signoff: 11 passed, 2 failed``: ``flat-timing`` (below) and
``leakage-check``, which holds a tile to release 1.0's 0.102 mW and which
``make signoff`` runs on the 1.0 GHz tile only; it runs ``make leakage``
on the grade, whose leakage has no bound. After the flat step stopped on
its first miss, the other three corners ran with ``make -k``.

1.0 GHz levels
--------------

Sign-off run 9 gave SIGNOFF PASS for ``mxu_tile`` (27 checks) and
``mxu_top`` (29), every own check passing, and figures equal to release
1.3's: the recorded figures in ``runs/signoff.csv`` did not change, flat
timing read +16.4 ps functional and +71.3 ps shift setup at SS and +14.0 ps
hold at FF, and ``make base-views-check`` printed::

    PASS  views equal release 1.3's, 23 files

The manifest it compares with (``runs/release_1_3.manifest``) was written
by two clean builds of release 1.3 (dd4a46e) on this machine, with eight and
with twelve threads, which gave the same manifest. The release run's own
manifest was not kept. The check failed as it should on a copy of the
manifest with one changed hash.

Tile
----

``mxu_tile_1g2``: SIGNOFF OPEN, 22 checks passed, and open only on the
rows of ``signoff/pending`` (the locked testbench's ``registers`` run and,
from one random start, its ``reset_both`` run; coverage and mutants, which
need every run to pass)::

    SIGNOFF OPEN mxu_tile_1g2 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (1.0 GHz)
     - Grade, run 9
   * - Setup at SS, functional and shift
     - +25.0 ps
     - +21.4 ps, +21.6 ps
   * - Hold at FF
     - +13.0 ps
     - +8.5 ps
   * - Power at the workload, TT
     - 6.874 mW
     - 9.830 mW (clock 1.25, registers 4.14, logic 4.44)
   * - Static drop
     - 0.359%
     - 0.499% (limit 0.5%)
   * - Leakage at SS, TT, FF
     - 64.1, 8.1, 5.1 uW
     - 146.4, 21.0, 13.3 uW
   * - SLVT share
     - 4.4%
     - 10.0%
   * - Cells in the final layout
     - 11,824
     - 13,051
   * - Scan enable buffers at placement
     - 170
     - 67

The tile draws 1.43 times release 1.3's power for 1.2 times the rate. The
addend registers and the faster logic of a synthesis that aims 15% inside
the period account for the rest; the leakage recovery stage swapped 1,406
cells (286 SLVT to LVT, 1,120 LVT to RVT) and took leakage at SS from
0.174 to 0.146 mW. The drop of 0.499% has 0.001 points of margin, with the
feedthrough buffers over four rows. The scan enable tree took 67 buffers
against release 1.3's 170, counted the same way through the placed tile's
buffers; the cause was not traced.

Top
---

``mxu_top_1g2``: SIGNOFF OPEN, 22 checks passed, and open only on rows of
``signoff/pending``::

    SIGNOFF OPEN mxu_top_1g2 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, ir, levels, goals

Besides the testbench's rows, the top is open on its static drop, on power
(0.01 mW over 143 mW), and on the tile's open verdict. Setup and hold pass
in both modes at every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (1.0 GHz)
     - Grade, run 9
   * - Setup at SS, functional
     - +135.5 ps
     - +27.3 ps
   * - Setup at SS, shift
     - +78.8 ps
     - +29.8 ps
   * - Hold at FF
     - +15.6 ps
     - +10.6 ps
   * - Flat setup at SS, functional and shift
     - +16.4 ps, +71.3 ps
     - -33.6 ps (inside ``u_tile_0`` and ``u_tile_3``), +24.1 ps
   * - Flat hold at FF
     - +14.0 ps
     - +12.6 ps
   * - Power at the workload, TT
     - 108.58 mW
     - 143.01 mW
   * - Energy per multiply
     - 0.424 pJ
     - 0.4655 pJ (1.10 times is 0.466 pJ)
   * - Power by group, TT
     - 
     - clock tree 2.02, registers 4.50, logic 6.42, macros 130.07 mW (the
       eight tiles 78.64 mW, the SRAMs and their activity the rest)
   * - Static drop, worst rail
     - 2.01%
     - 3.91% (VDD), 3.43% (VSS), at (2.35, 295.65) um
   * - Leakage of the own cells at SS, TT, FF
     - 192.1, 29.0, 18.6 uW
     - 245.5, 37.3, 23.8 uW
   * - SLVT share
     - 7.9%
     - 12.4%
   * - Hold cells (``hold*``)
     - 4,511
     - 5,043
   * - Cells, own, in the final layout
     - 16,253
     - 17,833
   * - Die
     - 121.878 x 406.890 um
     - 133.866 x 397.980 um

The flat miss sits inside the tiles, on the accumulator's sum, which the
tile's own sign-off reads at +21.4 ps for all its paths; in release 1.3 the
flat run read the tile's worst path 8.6 ps below the tile's sign-off, and
here 55 ps below. The cause was not traced. The hold cells rose by 532:
counted by the unit that each hold cell drives, the drain unit has 1,768
loads behind them against 1,340 (its sixth pair entry adds 256 flops on
the scan paths) and fill stage 2 191 against fewer than 36.

The worst functional setup and the worst hold are both on the fill inputs
(``fill_in[109]`` +27.3 ps at SS, ``fill_in[83]`` +10.6 ps at FF), with
their hold aim of 18.2 ps (K3). Shift setup is +29.8 ps on ``rst_n`` to
``u_regs.rdata_q[15]`` under the 1.0 ns bound (K4).

History of the top's first pass
-------------------------------

* The first routed top (placement trial P3's floorplan) stopped at the
  ECO's detailed route with 210 cut faults on V7 of VDD at the stack's
  south edge, all at y = 4.0 to 4.4 um, one group at each gap of the fill
  bus. The wider core had left the south strip 13 rows tall, and the first
  M8 pair, which straddles the strip's middle, reached 0.15 um over the
  stack, where the tile grid's V7 cuts met the core grid's via stacks. The
  strip keeps 15 rows since.
* The second one signed off with -36.2 ps of functional setup at SS, all
  on the fill inputs (``fill_in[173]`` to ``u_fill_south.fill_q[173]``,
  -41.5 ps in the stage's own timer), whose delay cells were placed for
  release 1.3's hold aim of 30 ps. Shift setup was +2.6 ps, hold at FF
  +16.2 ps, power 143.26 mW and drop 2.77%. The fill inputs' aim became
  18.2 ps (specification, Port inputs), and the ECO stage's floors those
  of sign-off.
* The third one met setup (+28.2 ps functional, +29.9 ps shift) and hold
  (+10.6 ps) at sign-off, with 143.02 mW. It also tried M9 straps 3 um
  wide for the grade's current, and read 3.88% of drop at (2.35,
  295.65) um, on the west edge below the macro row, against 2.77% with
  2 um straps. That was not traced and not kept.
* The supply bump check (``make top-bumps-check-1g2``) caught the
  committed bump list after the south strip's change moved the die's
  height, and the list was written again from the grid.

Not done in the first pass
--------------------------

* The early clock branch for the port registers (design review K3).
* A grid for 1.32 times release 1.3's current (K2). M8 has its widest
  straps at least spacing, and wider M9 read worse.
* The 0.02 mW of power over 143 mW, and the tile's power, which rose more
  than the rate.
* The timer comparison of the grade's ECO stage and leakage recovery
  against sign-off was run and is kept with the run's reports, not read
  further here.
