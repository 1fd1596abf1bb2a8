source [file join [file dirname [info script]] common.tcl]

read_db $build/4_spares.odb
read_sdc $sdc(func)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANDS
# The scan swap rebuilt every flop, so each band takes its units again.
foreach band {south feeder north east} {
    fill_band $band
}

# FILL BUS DRIVERS
# Each bit runs from its stage 1 flop through an inverter to its stage 2 flop.
# The inverter becomes the strong driver of the long run and joins the south
# strip.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

set fill_loads [dict create]
set fill_flops [dict create]
set fill_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^u_fill_north\.fill_q\\\[(\d+)\\\]} [$inst getName] -> bit]} continue
    set load [$inst findITerm D]
    set driver [driver_of [$load getNet]]
    set source [driver_of [[$driver findITerm A] getNet]]
    if {![string match INV* [[$driver getMaster] getName]]
        || [string first "u_fill_south.fill_q\\\[$bit\\\]" [$source getName]] != 0} {
        error "fill bit $bit does not run from stage 1 through one inverter to stage 2"
    }
    $driver swapMaster [$db findMaster $fill_driver]
    [$block findGroup south] addInst $driver
    dict set fill_loads $bit $load
    dict set fill_flops $bit $source
    lappend fill_cells [$driver getName]
}
if {[dict size $fill_loads] != $fill_bits} {
    error "found [dict size $fill_loads] fill bits, not $fill_bits"
}

# FILL BUS CELLS ON THEIR TRACKS
# Each bit's driver and repeater stand on the free sites nearest the bit's
# track, in the first of their rows, from the bit's own in turn, that has
# free sites there, so that the long run between them is one straight M7 wire
# on that track. Left to the placer, a driver can
# stand under another bit's track, and its run then finds no free track over
# the stack.
#
# It is the pin, not the cell, that goes on the track. The router climbs from
# the upright M1 bar of a pin and takes the M7 track nearest to it. With the
# cells centred on their tracks, the driver's output bar lay six tracks east
# of the bit's track and the repeater's input bar three tracks west, so that
# most runs moved off their tracks and some came within one track of a
# neighbour.
proc pin_bar {master pin} {
    set bar {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M1" || [$box getDY] <= [$box getDX]} continue
            if {$bar eq "" || [$box getDY] > [lindex $bar 1]} {
                set bar [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box getDY]]
            }
        }
    }
    if {$bar eq ""} {
        error "[$master getName]/$pin has no upright M1 bar"
    }
    return [lindex $bar 0]
}
proc rows_in {box} {
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend rows $y $row
        }
    }
    return $rows
}

proc fixed_spans {box} {
    set taken [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst isFixed] && [$inst_box yMin] >= [$box yMin] && [$inst_box yMin] < [$box yMax]} {
            dict lappend taken [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
        }
    }
    return $taken
}

proc place_on_track {inst pin track_x rows spans_name bit {reserve 0}} {
    upvar $spans_name taken
    set row_ys [lsort -integer [dict keys $rows]]
    set count [llength $row_ys]
    set width [expr {max([[$inst getMaster] getWidth], $reserve)}]
    set bar [pin_bar [$inst getMaster] $pin]
    for {set offset 0} {$offset <= 40} {incr offset} {
        set step [expr {$offset % 2 ? ($offset + 1) / 2 : -$offset / 2}]
        for {set index 0} {$index < $count} {incr index} {
            set row_y [lindex $row_ys [expr {($bit + $index) % $count}]]
            foreach row [dict get $rows $row_y] {
                set row_box [$row getBBox]
                if {$track_x >= [$row_box xMin] && $track_x < [$row_box xMax]} break
            }
            set row_x [lindex [$row getOrigin] 0]
            set site_width [[$row getSite] getWidth]
            set pin_x [expr {[$row getOrient] in {MY R180} ? $width - $bar : $bar}]
            set site [expr {round(double($track_x - $pin_x - $row_x) / $site_width)}]
            set x [expr {$row_x + ($site + $step) * $site_width}]
            set free 1
            foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                dict lappend taken $row_y [list $x [expr {$x + $width}]]
                return
            }
        }
    }
    error "no free sites near the track of fill bit $bit for [$inst getName]"
}

proc fill_track {bit} {
    set pin [lindex [[[ord::get_db_block] findBTerm fill_in\[$bit\]] getBPins] 0]
    [$pin getBBox] xCenter
}

# Taps in the rows of the drivers and repeaters move to the middle of the
# nearest supply gap of the bus. Where a tap stood under the bus, the driver
# or repeater of a bit nearby found no free site on its track, and its run
# left the track by up to three tracks. A tap moves by half a group's width at
# most, about 5 um, well inside the 30 um of the tap rule.
set fill_gaps {}
for {set bit 1} {$bit < $fill_bits} {incr bit} {
    set west [fill_track [expr {$bit - 1}]]
    set east [fill_track $bit]
    if {$east - $west > [fill_track 1] - [fill_track 0]} {
        lappend fill_gaps [expr {($west + $east) / 2}]
        set half_gap [expr {($east - $west) / 2}]
    }
}
set fill_gaps [concat [expr {[fill_track 0] - $half_gap}] $fill_gaps \
    [expr {[fill_track [expr {$fill_bits - 1}]] + $half_gap}]]

proc move_taps_to_gaps {box gaps} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set tap [$inst getBBox]
        if {[$tap yMin] < [$box yMin] || [$tap yMin] >= [$box yMax]} continue
        if {[$tap xMax] < [lindex $gaps 0] || [$tap xMin] > [lindex $gaps end]} continue
        set centre [$tap xCenter]
        set nearest [lindex $gaps 0]
        foreach gap $gaps {
            if {abs($gap - $centre) < abs($nearest - $centre)} {
                set nearest $gap
            }
        }
        set site_width [[[$inst getMaster] getSite] getWidth]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$tap xMin] + round(double($nearest - $centre) / $site_width) * $site_width}] [$tap yMin]
        $inst setPlacementStatus $status
    }
}

# The drivers take the rows of the south strip next to the stack.
set strip [lindex [[[$block findGroup south] getRegion] getBoundaries] 0]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set driver_box [odb::Rect [$strip xMin] [expr {[$strip yMax] - $fill_driver_rows * $row_height}] \
    [$strip xMax] [$strip yMax]]
move_taps_to_gaps $driver_box $fill_gaps
set rows [rows_in $driver_box]
set spans [fixed_spans $driver_box]
foreach bit [lsort -integer [dict keys $fill_loads]] {
    set load [dict get $fill_loads $bit]
    set driver [driver_of [$load getNet]]
    place_on_track $driver Y [fill_track $bit] $rows spans $bit
}

# STAGE 1 FLOPS AT THEIR PINS
# Each stage 1 flop stands with its D pin on its bit's track in the strip's
# rows below the drivers, bit n in the nth of these rows counted from the
# south edge, modulo their number, so that the flops of one row stand that
# many bits apart. Left to global placement, the flops of the middle bits
# spread along the strip to its free ends, up to 75 um from their pins, and
# the flow read the hold of such long inputs better than sign-off. Repair does
# not size a fixed flop, so each keeps the room of the largest scan flop for
# a later change, and the room between the flops of a row takes the hold
# buffers.
set flop_box [odb::Rect [$strip xMin] [$strip yMin] [$strip xMax] [$driver_box yMin]]
move_taps_to_gaps $flop_box $fill_gaps
set rows [rows_in $flop_box]
set spans [fixed_spans $flop_box]
set flop_reserve 0
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match SDFH* [$master getName]]} {
            set flop_reserve [expr {max($flop_reserve, [$master getWidth])}]
        }
    }
}
foreach bit [lsort -integer [dict keys $fill_flops]] {
    place_on_track [dict get $fill_flops $bit] D [fill_track $bit] $rows spans $bit $flop_reserve
}

# The repeaters take the reserved rows north of the stack.
set fence [$block findGroup repeaters]
set box [lindex [[$fence getRegion] getBoundaries] 0]
move_taps_to_gaps $box $fill_gaps
set rows [rows_in $box]
set spans [fixed_spans $box]
set fill_nets {}
foreach bit [lsort -integer [dict keys $fill_loads]] {
    set load [dict get $fill_loads $bit]
    set repeater [insert_buffer -buffer_cell $fill_repeater -load_pins [sta::find_pin [[$load getInst] getName]/D] \
        -buffer_name fill_repeater -net_name fill_far]
    set repeater [$block findInst [get_full_name $repeater]]
    $repeater rename fill_repeater_$bit
    place_on_track $repeater A [fill_track $bit] $rows spans $bit
    $fence addInst $repeater
    lappend fill_cells [$repeater getName]
    lappend fill_nets [[$repeater findITerm A] getNet] [[$repeater findITerm Y] getNet]
}

# FILL BUS ROUTES
# The long runs keep their drivers and repeaters as placed here, each on its
# own M7 track. Repairs would cut them by a wire estimate and push the new
# buffers off the stack into the side columns.
#
# The runs keep M7's least width. The layer's next width, 0.16 um, makes the
# global router count five tracks for each bit, more than the stack has, and
# the sign-off extraction gives such a run the resistance of the least width.
# At least width the 290 um run from the south strip to the reserved rows
# needs the strongest driver to keep its far end's slew inside the library's
# limit.
set fill_net_names {}
foreach net $fill_nets {
    lappend fill_net_names [$net getName]
}
set_net_routing -layers $fill_layer $fill_net_names
set_dont_touch [concat $fill_net_names $fill_cells]

# GLOBAL PLACEMENT
# Timing-driven placement is left off. Its repairs run while the cells are
# still bunched up, and at this top they left some 11,000 buffers behind.
global_placement -density $place_density

# SCAN CHAINS
# Chains 0 to 3 run through the stack as the netlist connects them, and the
# stitching leaves them alone. It ends every other chain on its scan_out
# port, which synthesis tied low, so each such port is cut from its tie
# first and takes a fresh net for the stitching to replace.
set tie_nets {}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    if {[lindex $scan_chain_clocks $chain] eq ""} continue
    set port [$block findBTerm scan_out\[$chain\]]
    if {[$port getNet] ne "NULL"} {
        lappend tie_nets [[$port getNet] getName]
    }
    $port disconnect
    $port connect [odb::dbNet_create $block scan_end_$chain]
    set input [$block findBTerm scan_in\[$chain\]]
    if {[$input getNet] eq "NULL"} {
        $input connect [odb::dbNet_create $block scan_in_$chain]
    }
}

source [file join [file dirname [info script]] .. scan_stitch.tcl]

for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set spare [$block findNet scan_end_$chain]
    if {$spare ne "NULL" && [llength [$spare getITerms]] == 0 && [llength [$spare getBTerms]] == 0} {
        odb::dbNet_destroy $spare
    }
}

# The tie that drove a chain's output port before the stitching now drives
# nothing. It goes with its buffer, or the netlist would name the port's
# net twice, once for the tie's dead net and once for the chain's end. The
# stitching may already have removed a tie that drove its port directly.
proc remove_dead_cone {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    if {![[lindex [$net getITerms] 0] isOutputSignal]} return
    set driver [driver_of $net]
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_cone $input
    }
}
foreach name [lsort -unique $tie_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_dead_cone $net
    }
}

# REPAIR
# scan_en is held by case analysis in every mode, and repair leaves such a net
# with all its loads. The case is lifted here, so the enable gets a buffer tree.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports $scan_enable]

# Setup is repaired on legal places. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# LEGALIZATION
# Buffers that repair put over the stack were moved off it, which leaves a few
# long nets such as the chain tails up the west column to u_tile_0. A second
# pass on legal places mends them.
detailed_placement
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement

# A grade may repair setup once more on the legal places, since the second
# slew repair strings weak buffers along nets of high fanout.
if {$place_setup_repair_again} {
    estimate_parasitics -placement
    repair_timing -setup -skip_pin_swap
    detailed_placement
}
check_placement -verbose

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
estimate_parasitics -placement -spef_file $build/5_place.spef
