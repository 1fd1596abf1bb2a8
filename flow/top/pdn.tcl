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
set core_x0 [[$block getCoreArea] xMin]

# The westmost column that the core holds. Each pattern starts there and runs
# on through the side columns.
set first [expr {fmod(double([lindex $columns 0] - $core_x0) / $dbu, $column_pitch)}]

# CORE GRID
# M1 and M2 follow the rails, M5 straps feed them from every column, and the
# M8 and M9 mesh above feeds the M5 straps, the tiles and the SRAM macros.
# A strap's offset places its centre line, so each column's straps are
# centred on the column. An M9 strap off centre put its via stacks to the
# tiles over the last fill bits of a group, which then left their tracks.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) \
    -pitch $column_pitch -offset [expr {$first - ($strap_width(M5) + $strap_spacing(M5)) / 2}]
add_pdn_stripe -grid top -layer M9 -width $strap_width(M9) \
    -spacing [expr {$column_pitch - $strap_width(M9)}] -pitch [expr {2 * $column_pitch}] \
    -offset $first


# The tiles cut the M5 straps of the south strip short of the M8 mesh, so the
# strip gets an M8 pair of its own across its middle. Otherwise the grid
# builder adds a pair there that breaks M8's wide-metal spacing. The pair
# carries the strip's current along its length to the M9 straps, with the
# fill drivers switching at every edge, so it is as wide as the strip allows
# with the 1 um that wide straps keep between them. The mesh starts one
# wide-metal spacing above the strip.
set strip [lindex [[[$block findGroup south] getRegion] getBoundaries] 0]
set strip_width 1.2
set strip_spacing 1.0
set core_y0 [[$block getCoreArea] yMin]
set strip_offset [expr {double([$strip yMin] + [$strip yMax] - 2 * $core_y0) / (2 * $dbu) \
    - ($strip_width + $strip_spacing) / 2}]
add_pdn_stripe -grid top -layer M8 -width $strip_width -spacing $strip_spacing \
    -pitch [expr {double([[$block getCoreArea] dy]) / $dbu}] -offset $strip_offset -number_of_straps 2
set mesh_offset [expr {$strip_offset + $strip_width + $strip_spacing + ($strip_width + $strap_width(M8)) / 2 + 1.0}]
add_pdn_stripe -grid top -layer M8 -width $strap_width(M8) \
    -spacing [expr {$strap_pitch(M8) / 2 - $strap_width(M8)}] -pitch $strap_pitch(M8) -offset $mesh_offset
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
# Each tile's M6 supply pins meet the M9 straps through via stacks, which
# stand in the fill bus gaps like the straps. The core grid leaves the tiles
# without M8, so an M8 pair of their own ties the M9 straps together across
# the stack. The tile's pin rows come in VSS and VDD pairs every 5.4 um, and
# each M8 pair stands between two of them, where no via stack of the other
# net has to pass.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M8 -width 0.8 -spacing 1.0 -pitch 5.4 -offset 4.9 -starts_with GROUND
add_pdn_connect -grid tiles -layers {M6 M9} {*}$stack_vias
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

# SRAM MACROS
# The M5 straps that cross a macro meet its M4 supply pins.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} {*}$stack_vias

pdngen

write_db $build/4_pdn.odb
write_def $build/4_pdn.def
