# DESIGN
set design mxu_top
set sdc(func) constraints/mxu_top_func.sdc
set sdc(shift) constraints/mxu_top_shift.sdc
set tile_master mxu_tile
set tile_count 8
set views $::env(TILE_VIEWS)

# Flops of the synchronizers keep their plain cells and stay out of the chains.
set synchronizer_stages {*sync_stage1* *sync_stage2*}

# FLOORPLAN
# Utilization counts the top's own cells and the SRAM macros over the core
# outside the stack's bounding box, with every flop counted as its scan twin.
set core_utilization 52
# Release 1.5 keeps release 1.4's core, 119.718 x 404.730 um, which release
# 1.4's netlist gave from the target above; the bands share its height as
# before, and the plan check holds the utilization to its window.
set core_width_fixed 119.718
set core_height_fixed 404.730
# The pin placer moves the core's pins with the netlist, so release 1.5
# takes them from release 1.4's LEF (flow/lef_pins.py wrote the table).
set pin_table runs/release_1_4_mxu_top.pins
set core_margin 1.08
set tile_channel 5.0
set block_halo 0.54
set side_column_min 5.0
set min_routing_layer M2
set max_routing_layer M7

# Bands are sized for their cells at this density, planned buffers included.
set band_density 0.60

# Units in each band, by instance name. Other top-level cells are free.
set band_units(south) {u_fill_south.*}
set band_units(feeder) {u_feed.*}
set band_units(north) {u_fill_north.* u_cmd.* u_regs.* u_reg_bridge.* u_load.* u_seq.* u_rst_sync.* u_reg_rst_sync.*}
set band_units(east) {u_drain.*}

# MACRO ROW
# West to east, each column with its macros from north to south and their
# orientation. A macro's pins lie on its west edge in R0 and on its east edge
# in MY, so each pair faces a shared channel. Each A value bank pairs with its
# index bank, and the B banks stand over the tile columns that they feed.
set macro_columns {
    {u_sram_a_values_0 MY}
    {u_sram_a_indices_0 R0 u_sram_a_indices_1 MY}
    {u_sram_a_values_1 R0}
    {u_sram_b_0 MY}
    {u_sram_b_1 R0}
    {u_sram_b_2 MY}
    {u_sram_b_3 R0}
}
set macro_halo 1.08

# About five hold buffers stand before each SRAM input, in the channel at its
# pin edge, beside an access margin for the vias of each pin edge.
set hold_buffers_per_input 5
set hold_buffer BUFx2_ASAP7_75t_R
set macro_pin_access 0.54

# FILL BUS
# The bus runs in bit order over the stack on M7 at least width. Stage 1
# drives it through the inverter that synthesis put behind each flop, sized up
# to the strongest SLVT inverter, and one repeater per bit stands on reserved
# rows just north of the stack. The run between them crosses the whole stack,
# and its far end's slew is set by the wire, so the driver's strength is what
# keeps it inside the library's limit. Bits sit four M7 tracks apart in
# groups, and the gaps between groups hold the supply straps and their via
# stacks, so that no bit has to leave its track.
set fill_bits 288
set fill_layer M7
set fill_group 32
set fill_pitch_tracks 4
set fill_gap_tracks 32
set fill_driver INVx13_ASAP7_75t_SL
set fill_repeater BUFx4f_ASAP7_75t_R
set fill_repeater_rows 2

# The drivers take the rows of the south strip next to the stack.
set fill_driver_rows 4

# SPARES
# About 1.5% of the standard-cell area of release 1.0 (2,463 um2) in
# clusters of 1.68 um2, shared among the logic bands by their cells' area.
# The revision cells stand beside the register port, inset from the west edge
# by the width of its port buffers.
set spare_clusters 22
set spare_bands {north feeder east south}
set revision_inset 15.0

# PINS
# Core ports by the band of the units that take them.
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M5
set pin_groups {
    north {cmd_* ld_valid ld_ready reg_*}
    macro {ld_data*}
    drain {dr_*}
}

# SCAN
# Chains 0 to 3 run from their ports through the stack alone and take none of
# the top's flops, so they have no clock here. Chain 4 holds the reg_clk flops,
# and the clk flops are shared between chains 5 and 6, each about half the
# length of a chain through the stack.
set scan_chain_clocks {{} {} {} {} reg_clk clk clk}
set scan_enable scan_en
set scan_band 2.16

# TAPS
set tap_distance 25

# POWER GRID
# Width of the M9 straps, and the net of the westmost one
set m9_width 2.0
set m9_first_net GROUND

# An M5 pair between the core's west edge and the first gap
set west_band_pair 0

# Order of the M7 pairs over the tiles, and the V6 cut pitch on the tiles' pins
set tile_power_inward 0
set tile_cut_pitch {0.34 0.08}

# ROUTING
# Delay cells come out of the fill inputs while each keeps this hold slack
# at FF. With each stage 1 flop at its pin, the routing stage reads these
# inputs' hold at FF at most 6.2 ps better than sign-off, and a cell's own
# delay on the path understated what its removal cost by up to 10 ps. While
# the flops stood up to 75 um from their pins, the session read them up to
# 20 ps better, and the margin was 40 ps.
set fill_hold_margin 30

# Hold repair on the global routes aims at 20 ps. At 10 ps, inputs of the
# load port and scan paths, most of them in the drain unit, kept 9.6 to
# 12.5 ps at FF in sign-off, about 2 ps below the flow's own reading after
# routing.
set route_hold_margin 20

# ECO
# Release 1.3 keeps hold at FF at +12.6 ps and setup in shift mode at
# +65.6 ps at sign-off. In sign-off runs 7 and 8 the ECO stage read cell ends
# at most 2.1 ps of hold at FF and 0.9 ps of setup at SS above sign-off
# (setup on ends under 8 ns of slack), so aims of 16 and 67 ps, 2 ps above
# these floors, leave sign-off at least 13.9 and 66.1 ps.
set eco_hold_floor 14
set eco_setup_floor 65

# PLACEMENT
set place_density 0.60
set place_setup_repair_again 0

# SPEED GRADE
# A grade's own settings follow and replace those above.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source [file join [file dirname [info script]] settings_$::env(GRADE).tcl]
}
