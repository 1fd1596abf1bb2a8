# DESIGN
set sdc(func) constraints/mxu_tile_1g2_func.sdc
set sdc(shift) constraints/mxu_tile_1g2_shift.sdc

# FLOORPLAN
# The grade keeps the 1.0 GHz tile's height of 109 rows (31.59 um die), so
# that the stack and the B feedthrough keep their length, and takes the width
# that the starting utilization gives.
set core_rows 109
# Release 1.5 keeps release 1.4's width: 121 sites a slice (106.704 um).
set core_slice_sites 121

# PLACEMENT
# The addend registers stand between the product and accumulator bands, and
# the accumulators right below them. The multipliers take the rows between
# the operand and product bands.
set slice_band(operand) 0.06
set slice_band(product) 0.48
set slice_band(addend) 0.64
set slice_band(accumulator) 0.80
# Six pairs share their A operand registers (mxu_tile's SHARED_PAIRS).
set shared_pairs 6
set slice_plan {
    operand_a0_q   0  7  0.25 operand      0
    operand_b0_q   0  7  0.25 operand      8
    operand_a1_q   0  7  0.75 operand      0
    operand_b1_q   0  7  0.75 operand      8
    product0_q     0 15  0.25 product      0
    product1_q     0 15  0.75 product      0
    addend_q       0 16  0.50 addend       0
    acc_high_q     0 15  0.25 accumulator  0
    acc_low_q      0 15  0.75 accumulator  0
}

# POWER GRID
# At release 1.3's pitch of 5.4 um the topmost VDD strap lay 4.8 um below the
# rows of B feedthrough buffers, and the tile's worst drop (0.499%) stood
# there. At 5.184 um a VDD strap runs 0.6 um below those rows.
set strap_pitch_m6 5.184

# CLOCK TREE AND PORT BUFFERS
# The feedthrough buffers of the four B rows of a bit stand in four rows.
set feedthrough_rows 4

# LEAKAGE RECOVERY
# The grade's tile closes at about +21 ps, under the recovery's +25 ps, so
# the recovery keeps +18 ps instead. With the upper halves' clock gates the
# routed tile left 1,363 SLVT cells and read 0.133 mW at SS, over release
# 1.4's 0.120 mW.
set leakage_setup_margin 18.0

# ROUTING
set route_hold_margin 13

# LAYOUT TOOL
# Settings of the layout tool beyond OpenROAD's commands
source [file join tools tile settings_1g2.tcl]
