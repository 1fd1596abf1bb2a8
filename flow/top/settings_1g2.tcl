# DESIGN
set sdc(func) constraints/mxu_top_1g2_func.sdc
set sdc(shift) constraints/mxu_top_1g2_shift.sdc

# FLOORPLAN
# The grade's tiles are wider than the macro row leaves room for beside the
# side columns. The east column keeps release 1.3's width of about 20 um, so
# that the drain unit stands on about 70 um of it instead of 141 um, where
# its buffer's read multiplexers missed by 331 ps at placement.
set east_column_min 20.0

# Release 1.5 keeps release 1.4's core, 131.706 x 395.820 um.
set core_width_fixed 131.706
set core_height_fixed 395.820
set pin_table runs/release_1_4_1g2_mxu_top.pins

# The wider core leaves the south strip 13 rows tall, and the first M8 supply
# pair, which straddles the strip's middle, then reaches 0.15 um over the
# stack's south edge, where the tile grid's V7 cuts met the core grid's via
# stacks 210 times. The strip keeps release 1.3's 15 rows.
set south_strip_min 4.05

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

# ROUTING
# The fill inputs' hold aim. Each delay cell costs about three times at SS
# what it gives at FF, so the aim sets the fill inputs' setup as much as their
# hold. With the grade's final tile the routing stage's reading lay 7.3 ps
# above sign-off's hold at FF. Routed trials on that tile read, in sign-off:
#   aim 18.2 ps   func setup at SS -1.5 ps   hold at FF 11.0 ps
#   aim 16.0 ps   func setup at SS 12.9 ps   hold at FF  8.9 ps
#   aim 15.0 ps   func setup at SS 14.4 ps   hold at FF  8.0 ps
#   aim 12.0 ps   func setup at SS  2.9 ps   hold at FF  5.8 ps (the ECO added cells back)
# Release 1.5's tile reaches its registers up to 3.4 ps later at SS and
# 3 ps later at FF, and the top's tree moved with it. With the pins placed
# by the pin placer, 16.0 ps left the fill inputs 11.5 ps of hold and
# -8.2 ps of setup and 14.0 ps met both aims. With release 1.4's pins, as
# now, 14.0 ps left 6.6 ps of hold at FF in sign-off, and 15.0 and 16.0 ps
# left 10.3 and 11.1 ps with the fill inputs' setup at 13.7 ps in the flat
# check.
set fill_hold_margin 16.0

# Hold repair on the global routes aims at 14 ps. At 20 ps, as at 1.0 GHz,
# delay cells of 26 to 56 ps stood on the command and load inputs' shared
# branches, before the compute engine's take (ld_valid) and the queue's
# counts (cmd_data), and the flat check read +5.7 ps of setup there. At
# 14 ps it read +12.4 ps, and sign-off +16.0 ps of setup and +9.8 ps of hold
# at FF, on a fill input. At 12 ps the flat check read +11.2 ps.
set route_hold_margin 14

# ECO
# The grade's first pass held sign-off's own bars, zero slack, with the
# 2.1 ps and 0.9 ps that the stage read above sign-off in release 1.3.
# On release 1.5's tile the command inputs kept +3.3 ps of setup behind
# hold cells that their hold did not need, so the setup floor is the +10 ps
# aim with that offset; the ECO took six such cells out and sign-off read
# +11.9 ps.
set eco_hold_floor 3
set eco_setup_floor 12

# PLACEMENT
# The second slew repair after legalization left the synchronized reset's
# net to the drain unit with eight weak buffers in a row, 57.5 ps short at
# placement, so setup is repaired once more.
set place_setup_repair_again 1

# POWER GRID
# The grade's first gap stands 12.3 um from the core's west edge, against
# 6.2 um in release 1.3, and the west pair stops at the repeater rows, so the
# rails of the feeder and north bands ran 12.3 um to their first M5 pair and
# read 3.91% there. A pair midway between the edge and the first gap feeds them.
set west_band_pair 1

# With VDD on the westmost M9 strap, the VDD bumps land on the gaps at 23.6,
# 64.6 and 126.0 um, so the middle column stands 5 um from the tiles' middles,
# where the drop analysis puts their current, instead of 15 um. On the layout
# of sign-off run 9 VDD and VSS read 2.32% and 2.39% this way, and 2.52% and
# 2.21% the other way round. M9 straps wider than 2 um break the deck's
# spacing of 1 um between wide straps (M9.S.8), which sign-off does not judge.
set m9_first_net POWER

# Each tile pin carries 1.32 times release 1.3's current from its middle to
# the nearest M7 strap of its net, so VDD takes the side of each pair that
# faces the middle, and the V6 arrays have 21 cuts instead of 6.
set tile_power_inward 1
set tile_cut_pitch {0.08 0.08}

# CLOCK TREE
# A leaf buffer whose flops read more than this slew (ps) at SS on the global
# routes moves to the middle of its flops. Only the leaf of drain entry 3
# that sign-off read at 67.3 ps at TT in sign-off run 12 reads over 70 ps
# there (75.1 ps); at 60 ps four leaves moved, and the mean clock arrival
# that the port budgets count from moved with them.
set clock_leaf_slew 70
