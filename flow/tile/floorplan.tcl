source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan_twin.tcl]

# TECHNOLOGY
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# NETLIST
read_verilog $build/1_synth/$design.v
link_design $design
read_sdc $sdc(func)

# OUTLINE
# The core is sized for the netlist after the scan swap, so every flop counts
# with the area of its scan twin.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# With the die outline_aspect times as wide as it is tall and a core margin m,
# the core height h solves aspect * h * h + 2 * m * (aspect - 1) * h = area.
# A fixed number of core rows sets the height instead, and the width follows.
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $core_margin
set core_target [expr {$cell_area * 100.0 / $core_utilization}]
if {[info exists core_rows]} {
    set rows $core_rows
} else {
    set aspect $outline_aspect
    set b [expr {2.0 * $margin * ($aspect - 1)}]
    set height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_target)) / (2.0 * $aspect)}]
    set rows [expr {round($height / $row_height)}]
}
set core_height [expr {$rows * $row_height}]
set slice_sites [expr {round($core_target / $core_height / $columns / $site_width)}]
if {[info exists core_slice_sites]} {
    set slice_sites $core_slice_sites
}
set core_width [expr {$columns * $slice_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "scan netlist cell area  %.1f um2" $cell_area]
puts $report [format "core                    %.3f x %.3f um (%d rows, %d sites a slice)" \
    $core_width $core_height $rows $slice_sites]
puts $report [format "die                     %.3f x %.3f um, aspect %.3f" \
    $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "utilization             %.2f %%" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $report

# PINS
source [file join [file dirname [info script]] slices.tcl]
set vertical $pin_layer_vertical
set horizontal $pin_layer_horizontal
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set track_x [[$block findTrackGrid [[$db getTech] findLayer $vertical]] getGridX]
set track_origin [lindex $track_x 0]
set track_step [expr {[lindex $track_x 1] - $track_origin}]

# The x in microns of the vertical pin track nearest to x in database units.
proc on_track {x} {
    global track_origin track_step dbu
    expr {($track_origin + round(double($x - $track_origin) / $track_step) * $track_step) / double($dbu)}
}

# Each B bit enters over its own column's slice and leaves below it on the
# same track, so the stacked tiles join straight through. Bits of one byte
# lane sit together, the four B rows of a bit side by side.
for {set column 0} {$column < $columns} {incr column} {
    for {set bit 0} {$bit < 8} {incr bit} {
        for {set b_row 0} {$b_row < 4} {incr b_row} {
            set index [expr {$columns * 8 * $b_row + 8 * $column + $bit}]
            set share [expr {(4 * $bit + $b_row + 0.5) / 32.0}]
            set x [on_track [slice_x $column $share]]
            place_pin -pin_name b_in\[$index\] -layer $vertical -location [list $x $die_top] -force_to_die_boundary
            place_pin -pin_name b_out\[$index\] -layer $vertical -location [list $x 0] -force_to_die_boundary
        }
    }
}

# One chain for each group of four columns, entering at the group's middle.
set chains [llength $scan_chain_clocks]
for {set chain 0} {$chain < $chains} {incr chain} {
    set column [expr {($chain * $columns) / $chains + $columns / (2 * $chains)}]
    set x [on_track [slice_x $column 0]]
    place_pin -pin_name scan_in\[$chain\] -layer $vertical -location [list $x $die_top] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer $vertical -location [list $x 0] -force_to_die_boundary
}

# Row operands, reset and scan enable enter level with the operand band, which
# their copies feed. The clock enters at mid height.
set west_pins [list scan_en rst_n op_valid op_shift]
for {set bit 0} {$bit < 4} {incr bit} {
    lappend west_pins op_indices\[$bit\]
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend west_pins op_values\[$bit\]
}
set pin_pitch 0.192
set operand_top [lindex [[band_row operand 0] getOrigin] 1]
set operand_bottom [lindex [[band_row operand 15] getOrigin] 1]
set y [expr {double($operand_top + $operand_bottom) / (2 * $dbu) + $pin_pitch * [llength $west_pins] / 2}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer $horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
}
place_pin -pin_name clk -layer $horizontal -location [list 0 [expr {$die_top / 2}]] -force_to_die_boundary

# The drain word leaves level with the low half of the last accumulator.
for {set bit 0} {$bit < 16} {incr bit} {
    set row [band_row accumulator $bit]
    set y [expr {([lindex [$row getOrigin] 1] + $row_height * $dbu / 2) / $dbu}]
    place_pin -pin_name dr_word\[$bit\] -layer $horizontal -location [list $die_right $y] -force_to_die_boundary
}

write_db $build/2_floorplan.odb
