Top run 3: first sign-off of the routed top
===========================================

The routed top of run 2 went through the sign-off command, first without the
drc check and then whole, on the tile's routed views, GDS and passing run.
Each round's failures were mended before the next. The top is not signed
off.

First rounds, without drc
-------------------------

The first round failed on six checks besides those that could not run:

- A fill run reached 335.5 ps of slew at the slow corner against the
  library's 320 ps, on 30 repeater inputs. The least width run of run 2 sets
  its slew by the wire, and the strongest SLVT inverter as the stage 1
  driver brought the worst bit to 314 ps.
- 67 ports met logic with no buffer. Every switching port now gets an SLVT
  buffer once hold repair is done, kept through later repairs. A buffer
  that repair could resize cost the reset pins' shift-mode paths 52 ps.
- Register clock pins saw 102.8 ps of slew at the typical corner, against 60
  ps, on 239 pins. These were the leaves that also drove an SRAM clock pin
  of 25 fF. Each SRAM now has a buffer of its own beside its leaf buffer,
  and the tree aims at 80 ps at the slow corner. The whole run measured
  52.9 ps.
- The netlist named ``scan_out[4]`` twice: once for the chain's end and once
  for the tie that drove the port before the stitching. The tie goes.
- The 35 command bits that no opcode uses are unread inputs, now listed with
  their reason.
- The tile's GDS was named at a path that its flow does not write.

The second round showed 16 fill runs at up to 490 ps and 58 fF of wire,
where a run on its own track carries 38 fF. These runs lay on their
neighbours' tracks. Every M9 strap stood 0.8 um west of its gap, because a
strap's offset places its centre line, and its via stacks to the tiles lay
over the last bits of the group. The straps are now centred, and the router
lays the fill runs before all other nets. The same round read 6.0% of static
drop on VDD and 6.3% on VSS against 2.5%. The M8 straps, which carry no
signal, took the layer's widest rule at half the pitch.

The whole run
-------------

The whole run took 21 minutes 40 seconds and ended::

    SIGNOFF FAIL mxu_top (not signed off): 23 passed; failed: equiv, rtl,
    ir, drc, lvs, electrical, record

Timing, clocks, routing, grid, placement, bench, mutants, coverage, gate
simulation, crossings, power and levels passed. The failures:

- drc and lvs compared a stale GDS. The stream had stopped on a via of the
  tile's that the top names alike with other shapes, and KLayout returned 0.
  The stream now raises the error and renames the tile's via. The deck also
  found 15,768 markers of V6 spacing, 181 of M6 vertical width and 28 of M7
  horizontal width, all in the supply via stacks, which now keep their cuts
  0.08 um apart and at most four rows and columns.
- ``fill_repeater_166/A`` at 485 ps and ``fill_repeater_168/A`` at 388 ps,
  two runs again beside their neighbours, and ``hold6050/Y`` at 459 ps, a
  delay cell far from its load. A repair of the limits now follows hold
  repair on the global routes.
- ir: 2.83% on VDD, with the centred straps, and 6.70% on VSS, at the fill
  drivers in the south strip, whose only M8 pair was 0.4 um wide. The pair
  is now 1.2 um wide.
- equiv and rtl: the inputs ``u_tile_0/scan_in[3:0]`` differ from the RTL,
  since the stitching puts the top's registers ahead of the tiles in every
  chain. Sign-off compares them in functional mode, where the tile does not
  read them, and ``[[inserted]]`` takes ports only.
- record: ``runs/signoff.csv`` holds no row for the top yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - First round
     - Whole run
   * - Setup slack, SS (func, shift)
     - passed
     - +46.3, +28.6 ps
   * - Hold slack, FF
     - passed
     - +11.0 ps
   * - Clock skew, port registers' skew
     - 67, 46 ps
     - 45, 23 ps
   * - Clock slew at registers, TT
     - 102.8 ps
     - 52.9 ps
   * - Worst fill run slew, SS
     - 335.5 ps (30 pins)
     - 485.4 ps (2 pins)
   * - Ports without a buffer
     - 67
     - 0
   * - Static drop VDD, VSS
     - not run
     - 2.83%, 6.70%
   * - Power at the workload, TT
     - not run
     - 109.4 mW, 98.9 mW of it in the tiles and SRAMs

Left open: the fill runs' tracks, the south strip's drop, the chain order
that equivalence needs, and a drc run on a current GDS.
