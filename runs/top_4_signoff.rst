Top run 4: second whole sign-off
================================

The fixes of run 3 went into one more layout at commit 6f242fc, and the
whole sign-off command ran on it in 18 minutes 47 seconds::

    SIGNOFF FAIL mxu_top (not signed off): 24 passed; failed: equiv, rtl, ir,
    drc, electrical, record

The GDS now matches the database, and lvs passes. Timing, clocks, routing,
grid, placement, power, the bench, mutants, coverage, gate simulation,
crossings and levels pass. The tile's own run counts as passed.

What still fails
----------------

- electrical: four fill runs, ``fill_repeater_60/A`` and ``_166/A`` at 483
  ps and ``_59/A`` and ``_168/A`` at 402 ps. 269 of the 288 runs lie one to
  six tracks off their planned ones, although every driver and repeater
  stands within 60 nm of its track. The router picks a run's track from the
  wide output pin of the driver, and where two neighbours pick towards each
  other the gap between them shrinks from three tracks to one. The run of
  bit 166 lies four tracks east and that of bit 168 three tracks west, one
  track apart. M7 obstructions between the tracks over the whole stack, or
  over a band across its middle, made global or detailed routing fail, in
  the side columns and where the runs enter the band.
- ir: 3.49% on VDD, at the repeater rows north of the stack, and 3.48% on
  VSS, at the south strip's fill drivers, against 2.5%. The M8 straps over
  the tiles took VSS from 8.3% to 3.7%. Each rail has two or three bump
  columns across the 122 um die, and both places lie about 30 um from the
  nearest bump of their rail.
- drc: 108 markers of V6 spacing, in the via stacks from the tiles' pins to
  M9 and at the repeater rows. The deck's other rules are clean but for the
  markers that stock blocks show.
- equiv and rtl: ``u_tile_0/scan_in[3:0]``, as in run 3.
- record: the top has no row in ``runs/signoff.csv`` yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Setup slack, SS, func and shift
     - +46.3, +28.6 ps
     - +104.1, +43.7 ps
   * - Hold slack, FF
     - +11.0 ps
     - +11.3 ps
   * - Clock skew, port registers' skew
     - 45, 23 ps
     - 37, 23 ps
   * - Clock latency, clock slew at registers (TT)
     - 257 ps, 52.9 ps
     - 290 ps, 59.7 ps
   * - Fill runs over the slew limit
     - 2, up to 485 ps
     - 4, up to 483 ps
   * - Static drop VDD, VSS
     - 2.83%, 6.70%
     - 3.49%, 3.48%
   * - Deck markers beyond stock
     - 15,997 (stale GDS)
     - 108
   * - Router violations
     - 0
     - 0
   * - Placed cells, utilization
     - 15,039
     - 14,612, 55.5% outside the stack
   * - Power at the workload, TT
     - 109.4 mW
     - 109.5 mW

The clock slew at registers is 0.3 ps inside its 60 ps limit. The port
buffers and the SRAM clock buffers kept their places through the run. The
drc check ran on 36 windows of the die, as the command does at this size.
