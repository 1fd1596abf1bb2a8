# DESIGN
set sdc(func) constraints/mxu_tile_1g2_func.sdc
set sdc(shift) constraints/mxu_tile_1g2_shift.sdc

# FLOORPLAN
# The grade keeps the 1.0 GHz tile's height of 109 rows (31.59 um die), so
# that the stack and the B feedthrough keep their length, and takes the width
# that the starting utilization gives.
set core_rows 109

# PLACEMENT
# The addend registers stand between the product and accumulator bands, and
# the accumulators right below them. The multipliers take the rows between
# the operand and product bands.
set slice_band(operand) 0.06
set slice_band(product) 0.48
set slice_band(addend) 0.64
set slice_band(accumulator) 0.80
set slice_plan {
    operand_a0_q   0  7  0.25 operand      0
    operand_b0_q   0  7  0.25 operand      8
    operand_a1_q   0  7  0.75 operand      0
    operand_b1_q   0  7  0.75 operand      8
    product0_q     0 15  0.25 product      0
    product1_q     0 15  0.75 product      0
    addend_q       0 16  0.50 addend       0
    acc_q         16 31  0.25 accumulator  0
    acc_q          0 15  0.75 accumulator  0
}

# CLOCK TREE AND PORT BUFFERS
# The feedthrough buffers of the four B rows of a bit stand in four rows.
set feedthrough_rows 4
