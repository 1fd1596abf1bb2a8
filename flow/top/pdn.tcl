source [file join [file dirname [info script]] common.tcl]

read_db $build/3_scan.odb

# TAPS
# The tap rule allows 30 um from any cell to a tap along both of its wells.
# Taps also close every row piece at both ends, beside blocks and channels.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $block_halo -halo_width_y $block_halo

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SUPPLY COLUMNS
# The gaps of the fill bus, found from its pins, and one more at each end.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
for {set bit 0} {$bit < $fill_bits} {incr bit} {
    lappend xs [[[lindex [[$block findBTerm fill_in\[$bit\]] getBPins] 0] getBBox] xCenter]
}
set xs [lsort -integer $xs]
set steps [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {expr {$b - $a}}]
set gap [tcl::mathfunc::max {*}$steps]
set columns [list [expr {[lindex $xs 0] - $gap / 2}]]
foreach a [lrange $xs 0 end-1] step $steps {
    if {$step == $gap} {
        lappend columns [expr {$a + $gap / 2}]
    }
}
lappend columns [expr {[lindex $xs end] + $gap / 2}]
set column_pitch [expr {double([lindex $columns 1] - [lindex $columns 0]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# The westmost column that the core holds. Each pattern starts there and runs
# on through the side columns.
set first [expr {fmod(double([lindex $columns 0]) / $dbu - $core_x0, $column_pitch)}]

# STACK
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tile_boxes [$inst getBBox]
    }
}
set tile_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $tile_boxes]
set stack_x0 [expr {double([[lindex $tile_boxes 0] xMin]) / $dbu}]
set stack_x1 [expr {double([[lindex $tile_boxes 0] xMax]) / $dbu}]

# CORE GRID
# M1 and M2 follow the rails. M5 pairs in every gap of the fill bus feed
# them, and the M8 and M9 mesh above feeds the M5 pairs, the tiles and the
# SRAM macros. A strap's offset places its centre line.
set m5_width 0.216
set m5_spacing 0.216
set m5_pair [expr {$m5_width + $m5_spacing}]
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $column_pitch -offset [expr {$first - $m5_pair / 2}]

# Side columns
# The stack cuts the rails of the west column and of the rows east of it, so
# each of these gets an M5 pair of its own: one in the middle of the west
# column, and one midway between the stack and the first gap east of it.
set west_pair [expr {($core_x0 + $stack_x0 - $block_halo) / 2}]
set east_gap [expr {$core_x0 + $first + ceil(($stack_x1 - $core_x0 - $first) / $column_pitch) * $column_pitch}]
set east_pair [expr {($stack_x1 + $block_halo + $east_gap) / 2}]
foreach pair [list $west_pair $east_pair] {
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $column_pitch -offset [expr {$pair - $core_x0 - $m5_pair / 2}] -number_of_straps 1
}

# West band pair
# One more M5 pair midway between the core's west edge and the first gap, for
# a floorplan whose first gap stands about a column from the edge. The stack
# cuts it, so it feeds the bands north of the stack and the south strip.
if {$west_band_pair} {
    set band_pair [expr {($core_x0 + double([lindex $columns 0]) / $dbu) / 2}]
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $column_pitch -offset [expr {$band_pair - $core_x0 - $m5_pair / 2}] -number_of_straps 1
}

# Horizontal mesh
# M8 carries no signal, so it takes the layer's widest straps at the least
# wide-metal spacing, each net every 6 um, across the whole core, the tiles
# included. The first pair straddles the middle of the south strip, whose M5
# pieces end at the stack.
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch [expr {2 * ($m8_width + $m8_spacing)}]
set strip [lindex [[[$block findGroup south] getRegion] getBoundaries] 0]
set strip_middle [expr {double([$strip yMin] + [$strip yMax]) / (2 * $dbu)}]
set m8_offset [expr {$strip_middle - $core_y0 - ($m8_width + $m8_spacing) / 2}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset -starts_with GROUND

# Vertical mesh
# M9 straps of m9_width stand in every gap and at each third of a
# column between, the nets taking turns. The bumps stand on the straps in
# the gaps, which are every third strap, so each gap's net alternates from
# gap to gap as well. The net of the westmost strap, m9_first_net, decides
# which gaps carry the bumps of each rail.
set m9_step [expr {round($column_pitch / 3 * $dbu) / double($dbu)}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_step - $m9_width}] \
    -pitch [expr {2 * $m9_step}] -offset $first -starts_with $m9_first_net

# The channels between tiles carry the B bus on M5 and no cells, so the M5
# straps stay out of them, and the west pair stops at the fill repeater rows,
# short of the load data pins. The grid builder steers clear of routing
# blockages, which are lifted once the grid stands.
set m5 [[ord::get_db_tech] findLayer M5]
set keep_out {}
foreach lower [lrange $tile_boxes 0 end-1] upper [lrange $tile_boxes 1 end] {
    lappend keep_out [odb::dbObstruction_create $block $m5 [$lower xMin] [$lower yMax] [$upper xMax] [$upper yMin]]
}
set repeater_rows [lindex [[[$block findGroup repeaters] getRegion] getBoundaries] 0]
lappend keep_out [odb::dbObstruction_create $block $m5 [$core xMin] [$repeater_rows yMax] \
    [expr {round(($stack_x0 - $block_halo) * $dbu)}] [$core yMax]]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Via stacks through M6 and M7 keep their cuts 0.1 um apart, or V6 breaks
# the deck's spacing, and no more than four rows and two columns, so that
# their pads stay within the 0.64 um that M6 and M7 allow across their
# direction. The grid builder widens the columns' pitch on V6 to 0.32 um.
set stack_vias {-cut_pitch 0.1 -max_rows 4 -max_columns 2}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_vias
# Closer cuts between M8 and M9 break the kit's wide-metal rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Over each tile, every gap holds an M7 pair that meets the tile's M6 supply
# pins of its net and the M8 mesh above. The pair leaves the fill bits their
# tracks and their spacing. The tile grid claims no M8, so the core mesh runs
# on over the stack and ties the side columns to the M9 straps.
set m7_width 0.544
set m7_spacing 0.4
set m7_pair [expr {$m7_width + $m7_spacing}]
set tile_first [expr {fmod(double([lindex $columns 0]) / $dbu - $stack_x0, $column_pitch)}]
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -grid_over_boundary

# The drop analysis puts a tile's current on the middle of each supply pin.
# With tile_power_inward, the pairs west of the tile's middle have VSS on their
# west side and those east of it VDD on their west side, so that the VDD
# straps on either side of the middle stand nearest to it.
if {$tile_power_inward} {
    set tile_middle [expr {($stack_x1 - $stack_x0) / 2}]
    set west_gaps [expr {int(ceil(($tile_middle - $tile_first) / $column_pitch))}]
    add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing $m7_spacing -starts_with GROUND \
        -pitch $column_pitch -offset [expr {$tile_first - $m7_pair / 2}] -number_of_straps $west_gaps
    add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing $m7_spacing -starts_with POWER \
        -pitch $column_pitch -offset [expr {$tile_first + $west_gaps * $column_pitch - $m7_pair / 2}]
} else {
    add_pdn_stripe -grid tiles -layer M7 -width $m7_width -spacing $m7_spacing \
        -pitch $column_pitch -offset [expr {$tile_first - $m7_pair / 2}]
}

# The grid builder stands V6 cuts 34 nm apart by default, and the deck asks
# for 45. Cuts 80 nm apart both ways keep 48 nm of spacing.
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $tile_cut_pitch
add_pdn_connect -grid tiles -layers {M7 M8}

# SRAM MACROS
# The M5 straps that cross a macro meet its M4 supply pins.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} {*}$stack_vias

pdngen
foreach obstruction $keep_out {
    odb::dbObstruction_destroy $obstruction
}

write_db $build/4_pdn.odb
write_def $build/4_pdn.def
