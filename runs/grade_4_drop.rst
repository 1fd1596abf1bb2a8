1.2 GHz grade, the top's static drop
====================================

Sign-off run 9 read the grade top's static drop at 3.91% on VDD and 3.43%
on VSS against the top's share of 2.5%, with release 1.3's grid:

.. code-block:: text

    VDD  27.40 mV  _14877_  (2.349, 295.65)
    VSS  23.98 mV  _14576_  (2.376, 295.92)

Both points lie in the first feeder rows north of the repeater rows, at the
core's west edge (``runs/grade_4_drop_before.png``, written by ``make
top-drop-map`` from run 9's ``ir`` folder).

Cause
-----

* The grade's wider tile puts the first gap of the fill bus at x = 13.39 um,
  12.3 um from the core's west edge at 1.08 um. In release 1.3 it stands
  6.2 um from the edge. The only M5 strap west of that gap (x = 3.15 um)
  and the west pair are cut at the repeater rows by the keep-out that holds
  M5 off the west-edge pins (VDD ends at 295.12 um, VSS at 295.31 um).
* North of that point the rails of the feeder band, the repeater rows and
  the north band run 12.3 um to their first M5 pair. Along the row at
  y = 295.65 um the VDD drop is 9.7 mV at x = 14 um, 21.6 mV at x = 8 um and
  27.4 mV at the edge. About 0.44 mA of VDD enters the corner through the
  rails alone. The north band's west end is the same case (2.53% and
  2.70%).
* From placement to routing the two feeder rows at the corner went from 34
  and 29 uW to 59 and 48 uW, as the clock tree, repair and hold cells moved
  in, which took the corner from about 2.5% to 3.91%.
* The 2.77% trial's worst VDD point was ``u_tile_7`` (19.4 mV), and run 9
  reads that node at 2.76%. The tiles and the mesh did not change, and the
  corner is a hot spot of its own. The 13-row files were gone, so the
  13-row floorplan was placed and routed again with the present settings:
  it reads 3.59% and 3.65% at the same corner, so the strip's two rows do
  not open it. The 2.77% trial routed with other settings (fill hold aim
  30 ps, ECO floors 14 and 65 ps), and its corner cannot be read now.
* M9 straps 3 um wide lowered the tile nodes (``u_tile_7`` 2.76% to 2.53%)
  but not the corner's rails, and left 37 markers of the wide-metal spacing
  rule M9.S.8, which the sign-off DRC check does not judge.

Grid
----

Each change is a setting of ``flow/top/settings.tcl`` whose default keeps
release 1.3's grid (the 1.0 GHz ``4_pdn.def`` was rebuilt and compared equal
to run 9's), and ``flow/top/settings_1g2.tcl`` turns it on. Straps, pairs and
bumps are found from the fill pins, the tile instances and the grid, and the
bump list is written from the grid by ``flow/top/bumps.py``.

.. list-table::
   :header-rows: 1

   * - Setting
     - Grade
     - Effect
   * - ``west_band_pair``
     - 1
     - an M5 pair midway between the core's west edge and the first gap
       (x = 7.2 um), north of the stack and in the south strip
   * - ``m9_first_net``
     - POWER
     - VDD takes the westmost M9 strap, so VDD bumps land on the gaps at
       23.6, 64.6 and 126.0 um and the middle VDD column stands 5 um from
       the tiles' middles instead of 15 um
   * - ``tile_power_inward``
     - 1
     - over each tile, VDD takes the side of each M7 pair that faces the
       tile's middle, where the analysis puts the tile's current
   * - ``tile_cut_pitch``
     - {0.08 0.08}
     - V6 arrays on the tiles' pins of 21 cuts instead of 6, 48 nm apart

Each step was solved on run 9's layout and power with only the grid rebuilt
(the script reproduces run 9's 3.91% and 3.43% exactly on that layout):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - release 1.3 (run 9)
     - 3.91%
     - 3.43%
   * - + west band pair
     - 2.76%
     - 2.22%
   * - + V6 arrays of 21 cuts
     - 2.62%
     - 2.21%
   * - + VDD inward over the tiles
     - 2.52%
     - 2.21%
   * - + VDD on the westmost M9 strap (kept)
     - 2.32%
     - 2.39%

Not kept: M9 straps of 3 um (break M9.S.8), the M7 pairs in release 1.3's
order (2.44%, 2.40%), VSS inward (2.57%, 2.39%), the first M8 pair's nets
swapped (2.76%, 2.15%), bumps on the nearest strap of their rail and not
only on the gaps' straps (2.39%, 2.23%; a change of the bump model), and a
second M5 pair in each gap of the south strip (a routed trial read 2.32% and
2.15% but +4.5 ps of hold at FF on three fill inputs, which was not traced
to the straps).

Routed trials
-------------

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Worst VDD point
   * - Run 9 (release 1.3's grid)
     - 3.91%
     - 3.43%
     - feeder corner (2.35, 295.65)
   * - Trial 1, run 9's tile, new grid
     - 2.33%
     - 2.36%
     - ``u_tile_7`` (59.45, 20.39)

Trial 1 passed sign-off's ``ir``, ``slack``, ``drc``, ``routing``, ``grid``
and ``electrical`` checks. The drop left over on VDD is mostly
``u_tile_7``'s own M6 pins (about 1.2%) and the mesh south of the first row
of VDD bumps; no grid change within the deck's rules that was tried took it
lower, so the 2.3% aim was missed by a few hundredths. The V6 arrays raise
the markers of the unjudged rule V6.M7.AUX.2 from 357 to 1,293. The figures
of the final layout are in the sign-off run's record.
