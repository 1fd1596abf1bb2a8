1.2 GHz grade, power of the tile and the top
=============================================

Sign-off run 9 read 143.01 mW at the workload, TT, for the grade's top with
its eight tiles, against 143 mW (0.466 pJ a multiply). The tile drew
9.83 mW, 1.43 times release 1.3's 6.874 mW for 1.2 times the rate, and the
eight tiles are 78.6 mW of the top's figure. We looked for the excess group
by group in the tile's sign-off power reports and changed only what a
report pointed at. Each trial below was routed and judged by sign-off
(``--only power,ir,timing``), and each builds on the one before.

.. list-table:: Tile trials (power at the workload, TT, in mW; slack in ps)
   :header-rows: 1

   * - Layout
     - Change
     - Total
     - Registers
     - Logic
     - Clock
     - Setup SS
     - Hold FF
     - Drop
   * - Run 9
     -
     - 9.830
     - 4.140
     - 4.437
     - 1.253
     - +21.4
     - +8.5
     - 0.499%
   * - p1
     - stage timer reads inputs one by one
     - 9.875
     - 4.139
     - 4.407
     - 1.329
     - +21.9
     - +11.9
     - 0.463%
   * - p2
     - p1, leakage-recovery margins 12 ps (-11 ps on ``b_out``), M6 straps
       at 5.184 um
     - 9.847
     - 4.130
     - 4.393
     - 1.324
     - +12.3
     - +12.2
     - 0.342%
   * - p3
     - p2, leaf clusters of up to 32 registers
     - 9.561
     - 4.090
     - 4.374
     - 1.097
     - +10.3
     - +11.6
     - 0.307%
   * - p4
     - p3, setup margin of the recovery 14 ps
     - 9.564
     - 4.091
     - 4.375
     - 1.097
     - +14.1
     - +11.9
     - 0.307%
   * - f1 (kept)
     - p3 with release 1.3's recovery margins
     - 9.616
     - 4.110
     - 4.408
     - 1.098
     - +21.4
     - +12.0
     - 0.308%

* Clock. The tree builder's own leaf clusters held about 16 registers in
  the grade's slices, and the tree took 113 buffers. Clusters of up to 32
  took 100 and cut the clock group from 1.32 to 1.10 mW, the one large
  saving. In placement-only trials clusters of 48 or a diameter limit gave
  nothing more.
* Logic and registers. The stage timer reading inputs one by one, as
  sign-off does, took the accumulate ends from up to 64 ps below sign-off
  to within 0.3 ps of it, but sizing hardly changed (28 fewer cells) and
  the power did not fall. The setting stays, since the stages' margins rest
  on their reading. The synthesis aim cannot move inside the frozen
  outline: at 0.90 synthesis gave 11,272 cells at 1,753 um2, 119 sites a
  slice instead of 121, a die 104.976 um wide and -10.1 ps on the placed
  multiply path. The registers' 4.1 mW are the addend stage's and the
  pipeline's flops, which only the RTL could change.
* Leakage. Lower recovery margins made 2,483 more swaps to higher
  threshold voltages and took the tile's SLVT share from 10.0% to 3.5%, but
  saved only 0.03 mW at TT and cost 7 ps of setup at SS. The kept layout
  keeps release 1.3's margins (+21.4 ps).
* Drop. The tile's worst point was a B feedthrough buffer 4.8 um above the
  topmost VDD strap. M6 straps at 5.184 um put a VDD strap 0.6 um below the
  feedthrough rows, and the worst point moved to a clock buffer, 0.308%.
* Top hold cells. The top's 5,043 hold cells drew 0.62 mW in run 9, 1,614
  of them on the drain entries' scan inputs, which toggle in functional
  mode with the entries. The scan order was not changed in this job.

Energy of the tile's workload run: 53.25 nJ in run 9, 52.09 nJ in f1. The
top's figure with the kept tile is in the record of the sign-off run.
