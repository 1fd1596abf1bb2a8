Power recovery 1: release 1.4's baseline
=======================================

Release 1.4's power was measured on its own rebuilt databases: the release
run's clean clone of b0395ff (``make signoff THREADS=11
SIGNOFF_FLAGS=--release``), whose final DEFs equal sign-off run 10's. The
workload's figures are that run's sign-off reports. The second activity
(specification, "Power recovery": the locked bench's run
``test=random,seed=1``) took a tile run and a top run of its own on the same
databases, ``signoff run signoff/LEVEL_act2.toml --only power`` with the
top naming the tile's report of that run (``-D tile_report=...``), each in
its own folder. Tile runs took 5 min 17 s and 6 min 13 s, the top runs 4 to
5 min, at 4 threads. Leakage at SS is the project's leakage session of each
level (``make leakage``), which the 1.0 GHz top's release run had not
written and which was run on the same build.

The top's sign-off run counts each tile copy at the tile run's power only
when the tile's report is that of a whole run, and says so in a note ("each
mxu_tile counts with the 6.874 mW of its own run"). Named a report of a run
with ``--only``, as at the second activity, it counts the tiles at their
timing views' power, which is none. The table then adds eight times the
tile's power of the same activity itself, so that own logic is the top's own
cells and eight tiles at both activities. The second activity's block energy
is that sum times the run's length, not sign-off's ``workload_energy_nj``.

``flow/power_table.py record`` wrote the figures to
``runs/release_1_4_power.json`` and ``runs/release_1_4_1g2_power.json``,
which ``flow/power_table.py check`` holds each later run to. The SRAM
macros' estimate is the top's macro power less the tiles that it counted.

.. list-table::
   :header-rows: 1

   * - Figure (mW unless stated)
     - 1.0 GHz, workload
     - 1.0 GHz, second activity
     - 1.2 GHz, workload
     - 1.2 GHz, second activity
   * - Block
     - 108.583
     - 81.767
     - 141.434
     - 104.272
   * - Own logic
     - 65.510
     - 38.903
     - 90.024
     - 53.085
   * - SRAM macros' estimate
     - 43.073
     - 42.864
     - 51.410
     - 51.187
   * - Tile
     - 6.874
     - 3.717
     - 9.616
     - 5.191
   * - Tile clock
     - 0.733
     - 0.457
     - 1.098
     - 0.733
   * - Tile registers
     - 2.892
     - 1.613
     - 4.109
     - 2.356
   * - Tile combinational
     - 3.249
     - 1.647
     - 4.408
     - 2.102
   * - Top's own cells
     - 10.519
     - 9.164
     - 13.099
     - 11.556
   * - Top clock
     - 1.658
     - 1.524
     - 1.981
     - 1.862
   * - Top registers
     - 3.726
     - 3.122
     - 4.458
     - 3.829
   * - Top combinational
     - 5.135
     - 4.518
     - 6.660
     - 5.865
   * - Own logic's energy (nJ)
     - 425.097
     - 277.805
     - 487.719
     - 285.071
   * - Block energy, ``workload_energy_nj`` (nJ)
     - 704.595
     - 583.898
     - 766.241
     - 559.953
   * - Run (ns)
     - 6489.000
     - 7141.000
     - 5417.664
     - 5370.126
   * - ``bench_cycles``
     - 6443
     - -
     - 6446
     - -

Leakage at SS: tile 0.0641 mW and top 1.2233 mW at 1.0 GHz (the top's figure
holds its SRAM macros), tile 0.1196 mW and top 1.2878 mW in the grade.

The own-logic figures give the targets' bases exactly: 65.51 mW and
90.02 mW, with the SRAM estimates at 43.07 mW and 51.41 mW. At the second
activity the tiles draw about half their workload power, and the top's own
cells about 87%: the fill bus passes data in every cycle whatever the mix.

Largest consumers
-----------------

From each run's ``power/instances.tsv`` by ``flow/power_consumers.py``. In
the top's table the SRAM macros stand at their Liberty power (the estimate
that counts toward the block is the 3 mW / 1 mW per macro of the
specification) and the tiles at none, since each copy counts at the tile
run's power.

Tile, 1.0 GHz, workload:

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Count
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - SDFHx1
     - ``g_column[].u_column.product#_q[]$_DFF_P_``
     - 512
     - 0.740
     - 0.157
     - 0.898
   * - SDFHx1
     - ``g_column[].u_column.acc_q[]$_DFF_P_``
     - 512
     - 0.611
     - 0.091
     - 0.703
   * - FAx1
     - ``_#_``
     - 1243
     - 0.259
     - 0.341
     - 0.600
   * - BUFx3
     - ``_#_``
     - 512
     - 0.161
     - 0.415
     - 0.577
   * - BUFx6f
     - ``clkbuf_leaf_#__#_``
     - 70
     - 0.200
     - 0.327
     - 0.529
   * - SDFHx1
     - ``g_column[].u_column.operand_a#_q[]$_DFF_P_``
     - 256
     - 0.374
     - 0.152
     - 0.527
   * - SDFHx1
     - ``g_column[].u_column.operand_b#_q[]$_DFF_P_``
     - 256
     - 0.373
     - 0.145
     - 0.518
   * - INVx1
     - ``_#_``
     - 2200
     - 0.070
     - 0.417
     - 0.488
   * - AO32x1
     - ``_#_``
     - 1262
     - 0.144
     - 0.156
     - 0.300
   * - BUFx2
     - ``port_buffer#``
     - 508
     - 0.100
     - 0.090
     - 0.191

Total of all instances: 6.874 mW.

Tile, 1.2 GHz, workload:

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Count
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - SDFHx1
     - ``g_column[].u_column.product#_q[]$_DFF_P_``
     - 512
     - 0.884
     - 0.164
     - 1.049
   * - SDFHx1
     - ``g_column[].u_column.acc_q[]$_DFF_P_``
     - 512
     - 0.734
     - 0.118
     - 0.852
   * - BUFx6f
     - ``clkbuf_leaf_#__#_``
     - 82
     - 0.281
     - 0.432
     - 0.714
   * - BUFx3
     - ``_#_``
     - 512
     - 0.212
     - 0.490
     - 0.708
   * - INVx1
     - ``_#_``
     - 2486
     - 0.107
     - 0.557
     - 0.665
   * - FAx1
     - ``_#_``
     - 1196
     - 0.293
     - 0.359
     - 0.652
   * - SDFHx1
     - ``g_column[].u_column.operand_a#_q[]$_DFF_P_``
     - 254
     - 0.466
     - 0.167
     - 0.635
   * - SDFHx1
     - ``g_column[].u_column.operand_b#_q[]$_DFF_P_``
     - 255
     - 0.468
     - 0.160
     - 0.630
   * - SDFHx1
     - ``g_column[].u_column.addend_q[]$_DFF_P_``
     - 272
     - 0.478
     - 0.138
     - 0.616
   * - AO32x1
     - ``_#_``
     - 1138
     - 0.171
     - 0.184
     - 0.356

Total of all instances: 9.616 mW.

Top, 1.0 GHz, workload:

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Count
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - fakeram_256x128
     - ``u_sram_b_#.u_ram``
     - 4
     - 10.760
     - 0.378
     - 11.654
   * - fakeram_256x128
     - ``u_sram_a_values_#.u_ram``
     - 2
     - 5.380
     - 0.110
     - 5.748
   * - fakeram7_256x32
     - ``u_sram_a_indices_#.u_ram``
     - 2
     - 5.380
     - 0.033
     - 5.671
   * - INVx13
     - ``_#_``
     - 292
     - 0.508
     - 1.259
     - 1.776
   * - SDFHx1
     - ``u_feed.g_feeder[].g_row[].feeder_q[]$_DFF_P_``
     - 502
     - 0.726
     - 0.136
     - 0.862
   * - SDFHx2
     - ``u_fill_south.fill_q[]$_DFF_P_``
     - 288
     - 0.538
     - 0.319
     - 0.857
   * - BUFx4f
     - ``fill_repeater_#``
     - 288
     - 0.149
     - 0.596
     - 0.745
   * - SDFHx1
     - ``u_fill_north.fill_q[]$_DFF_P_``
     - 287
     - 0.511
     - 0.060
     - 0.571
   * - BUFx6f
     - ``clkbuf_leaf_#_clk``
     - 43
     - 0.162
     - 0.305
     - 0.467
   * - BUFx2
     - ``load_slew#``
     - 513
     - 0.071
     - 0.377
     - 0.448

Total of all instances: 33.591 mW.

Top, 1.2 GHz, workload:

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Count
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - fakeram_256x128
     - ``u_sram_b_#.u_ram``
     - 4
     - 12.902
     - 0.402
     - 13.820
   * - fakeram_256x128
     - ``u_sram_a_values_#.u_ram``
     - 2
     - 6.451
     - 0.132
     - 6.841
   * - fakeram7_256x32
     - ``u_sram_a_indices_#.u_ram``
     - 2
     - 6.451
     - 0.041
     - 6.750
   * - INVx13
     - ``_#_``
     - 290
     - 0.610
     - 1.509
     - 2.128
   * - SDFHx1
     - ``u_feed.g_feeder[].g_row[].feeder_q[]$_DFF_P_``
     - 508
     - 0.879
     - 0.163
     - 1.042
   * - SDFHx2
     - ``u_fill_south.fill_q[]$_DFF_P_``
     - 288
     - 0.645
     - 0.386
     - 1.031
   * - BUFx4f
     - ``fill_repeater_#``
     - 288
     - 0.179
     - 0.708
     - 0.887
   * - SDFHx1
     - ``u_fill_north.fill_q[]$_DFF_P_``
     - 288
     - 0.623
     - 0.070
     - 0.693
   * - BUFx6f
     - ``clkbuf_leaf_#_clk``
     - 37
     - 0.160
     - 0.314
     - 0.475
   * - BUFx2
     - ``load_slew#``
     - 496
     - 0.081
     - 0.392
     - 0.474

Total of all instances: 40.509 mW.

What the tables point at
------------------------

* Tile registers, 42% of the tile: every register bit draws about 1.2 uW of
  clock-pin power at 1 GHz whatever its data (the pipeline flags, whose data
  never move, read 1.14 to 1.21 uW), so a register saves only by clocks it
  does not take or by not being there. The accumulators' upper halves are
  clocked in every group (82% of cycles at the workload) while their data
  change far less often (``acc_q[30]``'s data pin toggles in 1% of cycles).
  The A operand registers hold the same two values in all four columns of a
  group (256 bits for 64 distinct ones), 0.53 mW at 1.0 GHz and 0.64 mW in
  the grade.
* The 1.0 GHz tile's 70 leaf buffers of the clock tree draw 0.53 of its
  0.73 mW of clock power.
* The tile's B feedthrough (512 buffers, 0.58 mW) and port buffers
  (0.19 mW) carry the stack's B words, which change at every compute.
* The top's fill bus (288 bits through two stages, its drivers and
  repeaters, about 4 mW) moves in every cycle by function. 423 of the top's
  own flops (0.51 mW) are clocked in every cycle while their data move in
  under 10% of cycles, most of them enable registers in the command and
  sequencer units. The hold cells on the drain entries' scan inputs draw
  0.002 mW at the workload, since the entries load in 1% of cycles.
