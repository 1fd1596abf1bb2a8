# DESIGN
set sdc(func) constraints/mxu_top_1g2_func.sdc
set sdc(shift) constraints/mxu_top_1g2_shift.sdc

# FLOORPLAN
# The grade's tiles are wider than the macro row leaves room for beside the
# side columns. The east column keeps release 1.3's width of about 20 um, so
# that the drain unit stands on about 70 um of it instead of 141 um, where
# its buffer's read multiplexers missed by 331 ps at placement.
set east_column_min 20.0

# PINS
# Every chain starts in the band nearest the north edge, so the scan inputs
# stand beside the north band. At the south end of the west edge, where the
# pin placer had put them, the wire from scan_in[6] to its chain's first flop
# took 740 ps and missed the grade's period by 366 ps at placement.
set pin_groups {
    north {cmd_* ld_valid ld_ready reg_* scan_in*}
    macro {ld_data*}
    drain {dr_*}
}
