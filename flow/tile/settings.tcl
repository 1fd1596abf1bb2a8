# DESIGN
set design mxu_tile
set columns 16
set sdc(func) constraints/mxu_tile_func.sdc
set sdc(shift) constraints/mxu_tile_shift.sdc

# FLOORPLAN
# Utilization is the scan netlist's cell area over the core. The outline is
# three times as wide as it is tall, and the core is a whole number of column
# slices wide. M1 carries only rails and cell pins.
set core_utilization 58
set outline_aspect 3
# Release 1.5 keeps release 1.4's outline: 109 rows and 107 sites a slice
# (94.608 x 31.590 um), which release 1.4's netlist gave from the two lines
# above. With them fixed, a changed netlist moves no pin and no edge of the
# LEF, and the plan check holds its utilization to the window instead.
set core_rows 109
set core_slice_sites 107
set core_margin 1.08
set pin_layer_vertical M5
set pin_layer_horizontal M4
set min_routing_layer M2
set max_routing_layer M6

# SCAN
# Four chains on the compute clock, walked in bands of eight rows.
set scan_chain_clocks {clk clk clk clk}
set scan_enable scan_en
set scan_band 2.16

# SPARES
# The clusters of a column group stand this far east of the group's middle
# line. On the line itself the placement's repair gave the scan enable 323
# buffers, against 129 without spares and 134 with this offset.
set spare_offset 3.0

# CLOCK TREE
# Leaf clusters of up to 32 registers. The tree builder's own clusters held
# about 16 in the slices: 113 buffers against 100 in the grade, whose clock
# power fell from 1.25 to 1.10 mW with them (release 1.4). Release 1.5 takes
# them into the 1.0 GHz tile, whose 70 leaf buffers drew 0.53 of its
# 0.73 mW of clock power in release 1.4.
set_cts_config -sink_clustering_size 32

# ROUTING
# Hold repair's aim at global route. The 1.0 GHz tile's scan path from the
# low half's top bit to the upper half, whose clock gate stands apart from
# the group's, read 11.0 ps at FF in sign-off after an aim of 13 ps, under
# the 11.3 ps that the tile's goal holds.
set route_hold_margin 14

# POWER GRID
set tap_distance 25
set strap_pitch_m6 5.4

# PLACEMENT
# Register bands of each column slice, as the share of the core height from
# the north edge at which the band's first row lies.
set slice_band(operand) 0.06
set slice_band(product) 0.56
set slice_band(accumulator) 0.80

# Each column's registers stand in two stacks of its slice, bit by bit from
# the north: register, lowest and highest bit, share of the slice width, band
# and first row of the band. The accumulator's high half is on the west side,
# next to the low half of the column to its west, which it takes in a drain
# shift.
# In the first shared_pairs pairs of columns from the west (mxu_tile's
# SHARED_PAIRS), the pair's A operands are the even column's registers alone,
# so they stand at pair_share, on either side of the line between the pair's
# slices, and the odd column has none.
set pair_registers {operand_a0_q operand_a1_q}
set shared_pairs 2
set pair_share(operand_a0_q) 0.75
set pair_share(operand_a1_q) 1.25
set slice_plan {
    operand_a0_q   0  7  0.25 operand      0
    operand_b0_q   0  7  0.25 operand      8
    operand_a1_q   0  7  0.75 operand      0
    operand_b1_q   0  7  0.75 operand      8
    product0_q     0 15  0.25 product      0
    product1_q     0 15  0.75 product      0
    acc_high_q     0 15  0.25 accumulator  0
    acc_low_q      0 15  0.75 accumulator  0
}

set place_density 0.65

# CLOCK TREE AND PORT BUFFERS
# Rows over which the B feedthrough buffers stand, from the north edge
set feedthrough_rows 1

# SPEED GRADE
# A grade's own settings follow and replace those above.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source [file join [file dirname [info script]] settings_$::env(GRADE).tcl]
}
