source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scan_twin.tcl]

# TECHNOLOGY
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $views/mxu_tile.lef

# NETLIST
read_verilog $build/1_synth/$design.v
link_design $design
read_sdc $sdc(func)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# The least multiple of step at or above value, in microns.
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# BAND MEMBERS
# Units join their bands by instance name. Synthesis leaves some of their
# logic without the unit's name, such as the inverter behind each scan flop's
# QN and the multiplexers ahead of the feeders and the drain entries. Global
# placement keeps such free cells out of every band, so they would pile up at
# the bands' edges and in the side columns. A free cell therefore joins the
# band of every unit cell that it shares a net with, where all of these lie
# in one band, and chains of such cells join over a few passes. Nets of high
# fanout, such as resets and enables, take no part.
set band_of [dict create]
foreach inst [$block getInsts] {
    foreach band {south feeder north east} {
        if {[matches [$inst getName] $band_units($band)]} {
            dict set band_of [$inst getName] $band
            break
        }
    }
}
set adopted [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    set found [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $band_of $name] || [[$inst getMaster] isBlock]} continue
        set bands {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {[dict exists $band_of $other_name]} {
                    lappend bands [dict get $band_of $other_name]
                }
            }
        }
        set bands [lsort -unique $bands]
        if {[llength $bands] == 1} {
            dict set found $name [lindex $bands 0]
        }
    }
    if {![dict size $found]} break
    set band_of [dict merge $band_of $found]
    set adopted [dict merge $adopted $found]
}

# AREA
# Flops count as their scan twins, but for the synchronizer stages, which
# keep their cells. Each band is sized for the units that stand in it.
set cell_area 0.0
set macro_area 0.0
set tile_instances {}
set macros [dict create]
foreach band {south feeder north east} {
    set band_area($band) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getName] eq $tile_master} {
        lappend tile_instances $inst
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        dict set macros [lindex [split $name .] 0] $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![matches $name $synchronizer_stages]} {
        set master [$db findMaster $twin]
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $band_of $name]} {
        set band [dict get $band_of $name]
        set band_area($band) [expr {$band_area($band) + $area}]
    }
}
if {[llength $tile_instances] != $tile_count} {
    error "found [llength $tile_instances] instances of $tile_master, not $tile_count"
}

# The strong drivers after fill stage 1 stand in the south strip. So does the
# hold delay ahead of every stage 1 flop, since each fill input needs about as
# much as an SRAM input.
set fill_driver_area [master_area [$db findMaster $fill_driver]]
set hold_area [master_area [$db findMaster $hold_buffer]]
set fill_hold_area [expr {$fill_bits * $hold_buffers_per_input * $hold_area}]
set band_area(south) [expr {$band_area(south) + $fill_bits * $fill_driver_area + $fill_hold_area}]

# GRID STEPS
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set pitch_m4 [[$tech findLayer M4] getPitch]
set pitch_m5 [[$tech findLayer M5] getPitch]
set pitch_m6 [[$tech findLayer M6] getPitch]
set pitch_fill [[$tech findLayer $fill_layer] getPitch]

# A tile's horizontal pins lie on M4 and its supply pins on M6, so its origin
# steps by the least multiple of both pitches to keep them on the top's tracks.
proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}
set tile_step_y [microns [expr {$pitch_m4 * $pitch_m6 / [gcd $pitch_m4 $pitch_m6]}]]
set tile_step_x [microns $pitch_m5]

# STACK
set tile [$db findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set tile_pitch [snap_up [expr {$tile_height + $tile_channel}] $tile_step_y]
set channel [expr {$tile_pitch - $tile_height}]
set stack_height [expr {($tile_count - 1) * $tile_pitch + $tile_height}]

# MACRO ROW
# A channel holds the hold buffers of every macro whose pins face it, and an
# access margin for each pin edge that faces it.
proc macro_inputs {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
            incr count
        }
    }
    return $count
}

# A macro's lowest pin lies 0.048 um above its edge, so stacked macros stand
# a few M4 tracks apart, and the wire to that pin keeps its spacing to the
# lower macro.
set stack_gap [expr {6 * [microns $pitch_m4]}]
set columns [llength $macro_columns]
set macro_height 0.0
for {set column 0} {$column < $columns} {incr column} {
    set width($column) 0.0
    set height($column) [expr {-$stack_gap}]
    set faces($column,west) {}
    set faces($column,east) {}
    foreach {name orient} [lindex $macro_columns $column] {
        set master [[dict get $macros $name] getMaster]
        set width($column) [expr {max($width($column), [microns [$master getWidth]])}]
        set height($column) [expr {$height($column) + [microns [$master getHeight]] + $stack_gap}]
        lappend faces($column,[expr {$orient eq "MY" ? "east" : "west"}]) $master
    }
    set macro_height [expr {max($macro_height, $height($column))}]
}

set macro_row_width 0.0
for {set column 0} {$column < $columns} {incr column} {
    set macro_row_width [expr {$macro_row_width + $width($column)}]
    set gap($column) 0.0
    if {$column == $columns - 1} break
    set next [expr {$column + 1}]
    set facing [concat $faces($column,east) $faces($next,west)]
    if {![llength $facing]} continue
    set inputs 0
    foreach master $facing {
        incr inputs [macro_inputs $master]
    }
    set edges [expr {([llength $faces($column,east)] > 0) + ([llength $faces($next,west)] > 0)}]
    set hold_width [expr {$inputs * $hold_buffers_per_input * $hold_area / ($macro_height * $band_density)}]
    set gap($column) [snap_up [expr {$hold_width + $edges * $macro_pin_access}] $site_width]
    set macro_row_width [expr {$macro_row_width + $gap($column)}]
}

# CORE WIDTH
# The macro row or the stack with its two side columns, whichever is wider.
# The west column carries the row operands down to the tiles and keeps its
# least width. The east column carries the drain streams north and holds the
# drain unit at its north end, beside the upper tiles. A grade may give it a
# least width of its own, so that the drain unit keeps its shape.
set east_column_least $side_column_min
if {[info exists east_column_min]} {
    set east_column_least $east_column_min
}
set core_width [snap_up [expr {max($macro_row_width, $tile_width + $side_column_min + $east_column_least)}] \
    $site_width]
set west_column $side_column_min
if {[info exists core_width_fixed]} {
    if {$core_width > $core_width_fixed + 1e-6} {
        error [format "core width %.3f um needed, %.3f um fixed" $core_width $core_width_fixed]
    }
    set core_width $core_width_fixed
}

# BAND HEIGHTS
proc band_rows {area} {
    global core_width band_density row_height
    snap_up [expr {$area / ($core_width * $band_density)}] $row_height
}
set repeater_height [expr {$fill_repeater_rows * $row_height}]
set south_height [band_rows $band_area(south)]
if {[info exists south_strip_min]} {
    set south_height [expr {max($south_height, [snap_up $south_strip_min $row_height])}]
}
set feeder_height [band_rows $band_area(feeder)]
set north_height [band_rows $band_area(north)]

proc core_height {} {
    global south_height block_halo stack_height repeater_height feeder_height macro_halo macro_height north_height
    expr {$south_height + $block_halo + $stack_height + $block_halo + $repeater_height + $feeder_height
          + 2 * $macro_halo + $macro_height + $north_height}
}

# OUTLINE
# The tallest core that the utilization target allows, but no shorter than the
# bands need. Extra height goes to the north band and the feeder band in the
# proportion of their cells.
set stack_box [expr {$tile_width * $stack_height}]
set used_area [expr {$cell_area + $macro_area}]
set target_height [expr {($used_area * 100.0 / $core_utilization + $stack_box) / $core_width}]
set extra [expr {$target_height - [core_height]}]
if {$extra > 0} {
    set share [expr {$band_area(north) / ($band_area(north) + $band_area(feeder))}]
    set north_height [snap_up [expr {$north_height + $extra * $share}] $row_height]
    set feeder_height [snap_up [expr {$feeder_height + $extra * (1 - $share)}] $row_height]
}
# A fixed core keeps the bands that the utilization target gives, and the
# rows that it lacks or has over go to the north band or come from the
# feeder band, then the north band. Release 1.4's netlist gives its own
# bands this way.
if {[info exists core_height_fixed]} {
    while {[snap_up [core_height] $row_height] < $core_height_fixed - 1e-6} {
        set north_height [expr {$north_height + $row_height}]
    }
    foreach band {feeder north} {
        set least [band_rows $band_area($band)]
        while {[snap_up [core_height] $row_height] > $core_height_fixed + 1e-6
               && [set ${band}_height] - $row_height >= $least - 1e-6} {
            set ${band}_height [expr {[set ${band}_height] - $row_height}]
        }
    }
}
set core_height [snap_up [core_height] $row_height]
if {[info exists core_height_fixed] && abs($core_height - $core_height_fixed) > 1e-6} {
    error [format "core height %.3f um, %.3f um fixed" $core_height $core_height_fixed]
}
set utilization [expr {100.0 * $used_area / ($core_width * $core_height - $stack_box)}]

set margin $core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_routing_layer-$max_routing_layer

# STACK PLACEMENT
# u_tile_0 stands at the north end, u_tile_7 at the south end, all in R0 so
# that each tile's b_out pins lie straight above the next tile's b_in pins.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set stack_x0 [snap_up [expr {$core_x0 + $west_column}] $tile_step_x]
set stack_x1 [expr {$stack_x0 + $tile_width}]
set stack_y0 [snap_up [expr {$core_y0 + $south_height + $block_halo}] $tile_step_y]
set stack_y1 [expr {$stack_y0 + $stack_height}]
for {set index 0} {$index < $tile_count} {incr index} {
    set y [expr {$stack_y0 + ($tile_count - 1 - $index) * $tile_pitch}]
    place_macro -macro_name u_tile_$index -location [list $stack_x0 $y] -orientation R0 -exact
}

# MACRO PLACEMENT
set repeater_y0 [expr {$core_y0 + [snap_up [expr {$stack_y1 + $block_halo - $core_y0}] $row_height]}]
set feeder_y0 [expr {$repeater_y0 + $repeater_height}]
set macro_y0 [snap_up [expr {$feeder_y0 + $feeder_height + $macro_halo}] [microns $pitch_m4]]
set x $core_x0
for {set column 0} {$column < $columns} {incr column} {
    set y [expr {$macro_y0 + $macro_height}]
    foreach {name orient} [lindex $macro_columns $column] {
        set inst [dict get $macros $name]
        set y [expr {$y - [microns [[$inst getMaster] getHeight]]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set y [expr {$y - $stack_gap}]
    }
    set x [expr {$x + $width($column) + $gap($column)}]
}
set north_y0 [expr {$macro_y0 + $macro_height + $macro_halo}]

# ROWS
# Rows give way around every block. Between the tiles no row is left, so the
# channels carry wires alone.
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo
proc cut_rows_across {x0 y0 x1 y1} {
    global block dbu
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 * $dbu || [$box yMin] >= $y1 * $dbu} continue
        if {[$box xMax] <= $x0 * $dbu || [$box xMin] >= $x1 * $dbu} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set start [$box xMin]
        set west [expr {$start + int(floor(($x0 * $dbu - $start) / $step)) * $step}]
        set east [expr {$start + int(ceil(($x1 * $dbu - $start) / $step)) * $step}]
        set pieces [list $start $west $east [$box xMax]]
        odb::dbRow_destroy $row
        foreach {start end} $pieces {
            set sites [expr {($end - $start) / $step}]
            if {$sites > 0} {
                odb::dbRow_create $block ${name}_$start $site $start $y $orient HORIZONTAL $sites $step
            }
        }
    }
}
for {set index 1} {$index < $tile_count} {incr index} {
    set y1 [expr {$stack_y0 + $index * $tile_pitch}]
    cut_rows_across [expr {$stack_x0 - $block_halo}] [expr {$y1 - $channel}] [expr {$stack_x1 + $block_halo}] $y1
}

# CHANNELS
# The channels between tiles take no cells.
for {set index 1} {$index < $tile_count} {incr index} {
    set y1 [expr {$stack_y0 + $index * $tile_pitch}]
    create_blockage -region [list $stack_x0 [expr {$y1 - $channel}] $stack_x1 $y1]
}

# BANDS
# Each band is a region that holds its units. The scan swap rebuilds every
# flop, so the placement fills the regions again before it starts. The rows
# just north of the stack are a fence that only the fill bus repeaters enter.
proc band_region {band box {type INCLUSIVE}} {
    global block dbu
    set region [odb::dbRegion_create $block $band]
    $region setRegionType $type
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    odb::dbGroup_create $region $band
}
band_region south [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $south_height}]]
band_region feeder [list $core_x0 $feeder_y0 $core_x1 [expr {$macro_y0 - $macro_halo}]]
band_region north [list $core_x0 $north_y0 $core_x1 $core_y1]
set drain_width [expr {$core_x1 - $stack_x1 - $block_halo}]
set drain_height [snap_up [expr {$band_area(east) / ($drain_width * $band_density)}] $row_height]
if {$drain_height > $stack_height} {
    error "the drain unit needs $drain_height um of the east column, which is $stack_height um tall"
}
set drain_y0 [expr {$stack_y1 - $drain_height}]
band_region east [list [expr {$stack_x1 + $block_halo}] $drain_y0 $core_x1 $stack_y1]
band_region repeaters [list $core_x0 $repeater_y0 $core_x1 $feeder_y0] EXCLUSIVE
dict for {name band} $adopted {
    [$block findGroup $band] addInst [$block findInst $name]
}
foreach band {south feeder north east} {
    set members($band) [fill_band $band]
}

# FILL BUS PINS
# Bit n enters on the south edge and leaves on the north edge at the same x,
# in bit order from west to east over the stack. A supply gap opens each group
# of bits and closes the last.
set groups [expr {$fill_bits / $fill_group}]
set fill_tracks [expr {$groups * $fill_group * $fill_pitch_tracks + ($groups + 1) * $fill_gap_tracks}]
if {$fill_tracks * $pitch_fill > $tile_width * $dbu} {
    error "the fill bus needs [microns [expr {$fill_tracks * $pitch_fill}]] um over a stack of $tile_width um"
}
set fill_track [lindex [[$block findTrackGrid [$tech findLayer $fill_layer]] getGridX] 0]
set fill_x0 [expr {($stack_x0 + $stack_x1) * $dbu / 2 - $fill_tracks * $pitch_fill / 2.0}]
set fill_x0 [expr {$fill_track + round(($fill_x0 - $fill_track) / $pitch_fill) * $pitch_fill}]
set track [expr {$fill_gap_tracks + $fill_pitch_tracks / 2}]
for {set bit 0} {$bit < $fill_bits} {incr bit} {
    if {$bit > 0 && $bit % $fill_group == 0} {
        incr track [expr {$fill_gap_tracks + $fill_pitch_tracks}]
    } elseif {$bit > 0} {
        incr track $fill_pitch_tracks
    }
    set x [microns [expr {$fill_x0 + $track * $pitch_fill}]]
    place_pin -pin_name fill_in\[$bit\] -layer $fill_layer -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name fill_out\[$bit\] -layer $fill_layer -location [list $x $die_height] -force_to_die_boundary
}

# CORE PINS
# The core's ports stand on the west edge level with the units that take
# them: command, register and load handshakes beside the north band, load
# data beside the macro row, and the drain port beside the drain unit.
# Clocks, resets and scan pins may take any place on the west edge.
# A level whose pins are fixed (pin_table) takes every core pin from the
# table of a released LEF instead, since the pin placer moves pins with the
# netlist.
if {[info exists pin_table]} {
    set table [open $pin_table]
    set placed 0
    while {[gets $table line] >= 0} {
        if {[lindex $line 0] ne "PIN"} continue
        lassign $line - name - use layer x0 y0 x1 y1
        if {$use ne "SIGNAL" || [string match fill_* $name]} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $pin_table is no port of the block"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        $bpin setPlacementStatus PLACED
        incr placed
    }
    close $table
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
            error "port [$bterm getName] has no pin in $pin_table"
        }
    }
} else {
    set pin_range(north) [list $north_y0 $core_y1]
    set pin_range(macro) [list $macro_y0 [expr {$macro_y0 + $macro_height}]]
    set pin_range(drain) [list $drain_y0 $feeder_y0]
    foreach {group patterns} $pin_groups {
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend names [get_name $port]
            }
        }
        lassign $pin_range($group) y0 y1
        set_io_pin_constraint -pin_names $names -region left:$y0-$y1
    }
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical \
        -exclude top:* -exclude bottom:* -exclude right:*
}

# REPORT
set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "scan netlist cell area   %.1f um2 (south %.1f, feeder %.1f, north %.1f, east %.1f, others %.1f)" \
    $cell_area $band_area(south) $band_area(feeder) $band_area(north) $band_area(east) \
    [expr {$cell_area + $fill_bits * $fill_driver_area + $fill_hold_area - $band_area(south) - $band_area(feeder) - $band_area(north) - $band_area(east)}]]
puts $report [format "SRAM macro area          %.1f um2" $macro_area]
puts $report [format "die                      %.3f x %.3f um" $die_width $die_height]
puts $report [format "core                     %.3f x %.3f um" $core_width $core_height]
puts $report [format "stack                    %.3f x %.3f um at (%.3f, %.3f), tile pitch %.3f um" \
    $tile_width $stack_height $stack_x0 $stack_y0 $tile_pitch]
puts $report [format "tile channels            %.3f um" $channel]
puts $report [format "macro row                %.3f x %.3f um at y %.3f" $macro_row_width $macro_height $macro_y0]
set channels {}
for {set column 0} {$column < $columns - 1} {incr column} {
    if {$gap($column) > 0} {
        lappend channels [format %.3f $gap($column)]
    }
}
puts $report "macro channels           [join $channels {, }] um"
puts $report [format "west, east columns       %.3f, %.3f um, drain unit on %.3f um of the east column" \
    [expr {$stack_x0 - $core_x0}] [expr {$core_x1 - $stack_x1}] $drain_height]
puts $report [format "bands                    south %.2f, repeaters %.2f, feeder %.2f, north %.2f um" \
    $south_height $repeater_height $feeder_height $north_height]
puts $report [format "band members             south %d, feeder %d, north %d, east %d (%d joined by their nets)" \
    $members(south) $members(feeder) $members(north) $members(east) [dict size $adopted]]
puts $report [format "fill bus                 %d bits in groups of %d, %.3f um wide from x %.3f" \
    $fill_bits $fill_group [microns [expr {$fill_tracks * $pitch_fill}]] [microns $fill_x0]]
puts $report [format "utilization              %.2f %% (target %d %%)" $utilization $core_utilization]
close $report

write_db $build/2_floorplan.odb
