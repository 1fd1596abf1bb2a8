Top run 5: supply grid trials
=============================

Run 4 failed ir at 3.49% on VDD and 3.48% on VSS against the top's 2.5%,
and drc at 108 V6 spacing markers in the via stacks to the tiles' M6 pins.
We tried grid changes on the top alone, one at a time, each on its own
routed layout. The committed flow is unchanged, and these are trials for
the next change to it.

Method
------

Every trial started from commit 5774c94 with the grid scripts edited in a
separate checkout. ``make top-handoff`` rebuilt the top from the grid stage
to GDS, and ``signoff run --only power,ir`` measured it. The tile's GDS and
sign-off folder were copied in from its own passing run before each
measurement, and every power check reported::

    note: each mxu_tile counts with the 6.973 mW of its own run

The placement changes from one build to the next, so each trial has its own
timing and its own spread of clock buffers. The baseline is this
checkout's own build of the committed grid, not run 4.

We read the drop at every cell from ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` and split it by band. The files hold cell pins only,
so the layer that carries a drop was found from its shape across the band.

What the maps showed
--------------------

- Fill repeater rows, VDD. The rows lie just north of the stack. The stack's
  halo cuts the M5 straps below them, and the nearest VDD strap of the M8
  mesh stood 8.7 um north, so every repeater was fed through 8.7 um of
  0.12 um M5. Along the rows the drop varied only 0.5% between the M5
  straps and midway, so the rails were not the cause.
- Index banks, VDD. Both 256x32 macros read 3.36% and 3.43%. Their supply
  reaches M8 through one M5 strap per mesh crossing, with four cuts a level.
- South strip, VSS. The drop rose from 2.0% in the bottom row, next to the
  strip's VSS strap, to 3.6% in the top rows, where the fill drivers stand.
  The strip's VDD strap is cut to 0.6 um pieces over the stack's width, but
  it lies at the top of the strip, so VDD stayed at 2.65%.
- Rows east of the stack, VSS. The rail at y = 5.40 rose from 2.1% at the
  first side column's M5 pair (x = 109.5) to 3.85% at x = 101.6, where
  several clock leaf buffers stand 8 um from any strap.
- West column, VSS. Once the other places were mended, the column west of
  the stack read up to 3.3% at mid height (a clock buffer at
  y = 200). The drop is smooth along the column and peaks midway, so it is
  the narrow M9 strap there, fed only from the south strip and the mesh
  north of the stack.

V6 spacing
----------

The 108 markers sit in the stacks that use the wide bar cut (288 x 32 nm)
between the tiles' M6 pins and M7. The grid builder placed two bars 34 nm
apart, and the deck asks for 45. With ``-cut_pitch {0.34 0.1}`` on that
connection the bars stand 52 nm apart. We did not run the deck. Instead a
short script listed every V6 cut of the supply nets in ``4_pdn.def`` and
measured the gap between each pair. It finds 1,320 pairs under 45 nm on the
committed grid, where the deck counted 108 markers, and none on any
trial.

Trials
------

Trials 1 to 4 each keep the changes of the one before. Trial 5 starts from
trial 3.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - VDD
     - VSS
     - V6 pairs under 45 nm
     - Setup SS (func, shift)
     - Hold FF
   * - Baseline
     - committed grid
     - 3.43% (index bank)
     - 3.85% (east of stack)
     - 1,320
     - +83.4, +55.7 ps
     - +10.9 ps
   * - 1
     - M5 straps 0.216 um; tile stacks at ``-cut_pitch {0.34 0.1}``
     - 2.85% (u_tile_0)
     - 3.86% (east of stack)
     - 0
     - +109.9, +55.1 ps
     - +11.6 ps
   * - 2
     - M8 mesh moved 3.4 um north
     - 2.62% (u_tile_0)
     - 3.91% (east of stack)
     - 0
     - +33.5, +29.5 ps
     - +11.3 ps
   * - 3
     - one more M5 pair east of the stack
     - 2.62% (u_tile_0)
     - 3.33% (west column)
     - 0
     - +97.8, +38.8 ps
     - +12.0 ps
   * - 4
     - M9 straps 2.0 um
     - 2.45% (u_tile_7)
     - 3.87% (west column)
     - 0
     - +56.7, +46.0 ps
     - +11.5 ps
   * - 5
     - trial 3, with the south strip's pair swapped
     - 2.62% (u_tile_0)
     - 5.49% (west column)
     - 0
     - +86.7, +64.9 ps
     - +9.2 ps

Trials 1, 2, 3 and 5 routed with ``Number of violations = 0``. Trial 4
ended with one, an M9 spacing fault between VDD and VSS at the west edge.

Trial 1 took the repeater rows from 3.41% to 2.50% and the index banks to
2.3%, and the strip's VSS from 3.58% to 2.99%. With two columns of cuts
in each stack from M5, the vias' share halves along with the strap's.

Trial 2 shifts the mesh so that a VDD strap lies between 295.4 and
297.4 um, on the repeater rows' north edge. The rows fell to 1.50%. The
mesh's VSS strap moved from 3 to 6.4 um north of them, and their VSS rose
from 2.00% to 2.53%.

Trial 3 adds an M5 pair midway between the stack's east halo and the first
side column (x = 105.3 and 105.7), where it crosses the body of
``u_sram_b_3`` and not the channel at its pins. The rows east of the stack
fell from 3.91% to 2.64% on VSS.

Trial 4 widens the M9 straps to 2.0 um, the layer's maximum. VDD passed
for the first time, at 2.45%. The grid builder then narrowed its two short
M9 straps west of the first column from 0.8 to 0.5 um and set them 0.06 um
apart, which is the router's one fault. Through those straps the west
column's VSS rose from 3.33% to 3.87%. Outside that column VSS read 2.88%
at most, against 3.02% in trial 3.

Trial 5 goes back to 1.6 um M9 straps and swaps the strip's pair, so that
VSS lies at the top of the strip beside the fill drivers. The grid builder
cuts the top strap over the stack's width into 0.6 um pieces, as it did
VDD's before, and VDD gets the whole strap at the bottom. VSS rose to 5.49%,
with 4.71% in the strip and 4.88% east of the stack. The whole VSS strap at
the strip's bottom was the side columns' feed from the south, and the
pieces do not replace it. We do not keep this change.

Trial 3 is the best layout that routed clean. Trial 4 shows that 2.0 um M9
straps bring VDD under 2.5%, once the straps west of the first column are
mended.

A separate VDD strap of its own over the repeater rows failed first. With
``add_pdn_stripe -number_of_straps 1``, with ``-nets VDD`` or with
``-starts_with POWER``, and at 1.2 and 0.8 um, the grid builder left the
strap out without a message, so trial 2 moves the mesh instead.

Report lines
------------

::

    baseline  fail drop/VDD: 3.4333 %, 24 mV at u_sram_a_indices_0.u_ram (24.41, 367.488)
              fail drop/VSS: 3.8531 %, 27 mV at clkbuf_leaf_47_clk (101.628, 5.4)
    trial 3   fail drop/VDD: 2.62 %, 18.3 mV at u_tile_0 (53.4, 277.092)
              fail drop/VSS: 3.3293 %, 23.3 mV at clkbuf_1_0_0_clk (4.806, 200.34)
    trial 4   fail drop/VSS: 3.8669 %, 27.1 mV at clkbuf_leaf_2_clk (4.914, 184.68)
              (drop/VDD passes at 2.45%)
    trial 4   [INFO DRT-0199]   Number of violations = 1.
              Metal Spacing, net:VDD net:VSS, (3.0860, 1.0710) - (3.1460, 302.8050) on M9
    trial 5   fail drop/VSS: 5.4934 %, 38.5 mV at clkbuf_7_0__f_clk (5.076, 37.26)

What is left
------------

- No trial has both rails under 2.5%. In trial 3, VDD stops at the node of
  ``u_tile_0`` (2.62%), and VSS at the west column (3.33%), the strip's
  fill drivers (3.00%) and the repeater rows (2.58%).
- The west column's M9 straps are the grid builder's narrow remainder west
  of the first column (0.8 um, and 0.5 um in trial 4), and the tiles' M8
  straps stop at the tiles' edge, short of them.
- The drc check did not run on any trial. The V6 figure rests on the script
  above, and other rules (M5 and M9 width and spacing) are unchecked.
- Electrical, timing at sign-off and the whole command did not run. Setup
  and hold are the flow's own reports.
- Each figure comes from one build. The spread between builds of one grid
  was not measured, and the baseline here (3.43%, 3.85%) already differs
  from run 4 (3.49%, 3.48%).
