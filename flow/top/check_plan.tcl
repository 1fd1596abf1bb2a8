source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# TARGETS
set target_utilization 52.0
set utilization_tolerance 1.0
set target_spare_share 1.5
set spare_share_tolerance 0.5
set max_channel 10.0
set min_channel 5.0
set top_layer M7
set supply_layers {M8 M9}
set target_chain_clocks {{} {} {} {} reg_clk clk clk}
set max_chain_length 3296          ;# the shortest chain through the 1.0 GHz stack, 8 x 412
set max_stage1_distance 5.4        ;# flop rows from the die edge, 4.05, and one flop width

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $views/mxu_tile.lef

set results {}
set failures 0

proc result {name pass detail} {
    global results failures
    lappend results [format "%-5s %-28s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr failures
    }
}

proc level {layer} {
    [[[ord::get_db] getTech] findLayer $layer] getRoutingLevel
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# STARTING UTILIZATION
# Judged on the scan netlist before placement, in a session of its own: the
# top's cells and the SRAM macros over the core outside the stack's bounding
# box, taps left out.
if {[info exists ::env(START_DEF)]} {
    read_def $::env(START_DEF)
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set area 0.0
    set stack {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $tile_master} {
            lappend stack [$inst getBBox]
            continue
        }
        if {[string match TAPCELL* [$master getName]]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set stack_width [microns [expr {[tcl::mathfunc::max {*}[lmap box $stack {$box xMax}]]
                                    - [tcl::mathfunc::min {*}[lmap box $stack {$box xMin}]]}]]
    set stack_height [microns [expr {[tcl::mathfunc::max {*}[lmap box $stack {$box yMax}]]
                                     - [tcl::mathfunc::min {*}[lmap box $stack {$box yMin}]]}]]
    set free [expr {[microns [$core dx]] * [microns [$core dy]] - $stack_width * $stack_height}]
    set utilization [expr {100.0 * $area / $free}]
    result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%.2f %% of the core outside the stack" $utilization]
} else {
    read_def $::env(DEF)
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # SPARES
    # The spares' share of the other standard cells' area, taps left out.
    set area 0.0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
        set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $cell_area}]
        } else {
            set area [expr {$area + $cell_area}]
        }
    }
    set spare_share [expr {100.0 * $spare_area / $area}]
    result "spare share" [expr {abs($spare_share - $target_spare_share) <= $spare_share_tolerance}] \
        [format "%.2f %%, %.2f um2" $spare_share $spare_area]

    # FLOW SETTINGS
    result "settings utilization" [expr {$core_utilization == $target_utilization}] "core_utilization $core_utilization"
    result "settings routing layers" [expr {[level $max_routing_layer] <= [level $top_layer]}] \
        "$min_routing_layer-$max_routing_layer"
    result "settings channels" [expr {$tile_channel >= $min_channel && $tile_channel <= $max_channel}] \
        "tile_channel $tile_channel"
    result "settings chains" [expr {$scan_chain_clocks eq $target_chain_clocks}] "$scan_chain_clocks"

    # STACK
    # u_tile_0 to u_tile_7 from north to south, in R0 and at one x, with channels
    # of the planned width between them.
    set tiles {}
    for {set index 0} {$index < $tile_count} {incr index} {
        lappend tiles [$block findInst u_tile_$index]
    }
    set stack_faults {}
    set channels {}
    foreach upper [lrange $tiles 0 end-1] lower [lrange $tiles 1 end] {
        set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        lappend channels [format %.2f $channel]
        if {$channel < $min_channel || $channel > $max_channel} {
            lappend stack_faults "[$upper getName] and [$lower getName] stand $channel um apart"
        }
    }
    foreach tile $tiles {
        if {[$tile getOrient] ne "R0" || [[$tile getBBox] xMin] != [[[lindex $tiles 0] getBBox] xMin]} {
            lappend stack_faults "[$tile getName] is out of line"
        }
    }
    result "tile stack" [expr {![llength $stack_faults]}] \
        [expr {[llength $stack_faults] ? [lrange $stack_faults 0 4] : "channels $channels um"}]

    # KEEP-OUTS
    # No cell stands in the stack or its channels, and the reserved rows north of
    # the stack hold the fill bus repeaters and taps alone.
    set stack_x0 [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
    set stack_x1 [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
    set stack_y0 [[[lindex $tiles end] getBBox] yMin]
    set stack_y1 [[[lindex $tiles 0] getBBox] yMax]
    set fence [lindex [[$block findRegion repeaters] getBoundaries] 0]
    set intruders {}
    set strangers {}
    set repeaters 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $stack_x0 && [$box xMin] < $stack_x1 && [$box yMax] > $stack_y0 && [$box yMin] < $stack_y1} {
            lappend intruders [$inst getName]
        }
        if {[$box xMax] > [$fence xMin] && [$box xMin] < [$fence xMax] && [$box yMax] > [$fence yMin] && [$box yMin] < [$fence yMax]} {
            if {[string match fill_repeater_* [$inst getName]]} {
                incr repeaters
            } elseif {![string match TAPCELL* [$master getName]]} {
                lappend strangers [$inst getName]
            }
        }
    }
    result "stack and channels clear" [expr {![llength $intruders]}] "[llength $intruders] cells [lrange $intruders 0 4]"
    result "repeater rows" [expr {![llength $strangers] && $repeaters == $fill_bits}] \
        "$repeaters repeaters, [llength $strangers] other cells [lrange $strangers 0 4]"

    # MACRO ORIENTATION
    # Each SRAM macro's pin edge faces another macro's pin edge across a channel.
    # Pins lie on the west edge in R0 and on the east edge in MY.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tile_master} {
            lappend macros $inst
        }
    }
    set lonely {}
    foreach macro $macros {
        set box [$macro getBBox]
        set faces_east [expr {[$macro getOrient] eq "MY"}]
        set partner ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {$faces_east && [$other getOrient] eq "R0" && [$other_box xMin] >= [$box xMax]
                && [microns [expr {[$other_box xMin] - [$box xMax]}]] <= $max_channel} {
                set partner $other
            }
            if {!$faces_east && [$other getOrient] eq "MY" && [$other_box xMax] <= [$box xMin]
                && [microns [expr {[$box xMin] - [$other_box xMax]}]] <= $max_channel} {
                set partner $other
            }
        }
        if {$partner eq ""} {
            lappend lonely "[$macro getName] ([$macro getOrient])"
        }
    }
    result "macro pin edges paired" [expr {![llength $lonely]}] \
        [expr {[llength $lonely] ? $lonely : "[llength $macros] macros"}]

    # PINS
    # fill_in bit n on the south edge and fill_out bit n on the north edge at the
    # same x on the fill layer, in bit order. Every other signal port on the west.
    set sides {}
    set pin_x {}
    set pin_layers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edge ""
                if {[$box yMax] == [$die yMax]} { set edge north }
                if {[$box yMin] == [$die yMin]} { set edge south }
                if {[$box xMin] == [$die xMin]} { set edge west }
                if {[$box xMax] == [$die xMax]} { set edge east }
                dict set sides $name $edge
                dict set pin_x $name [$box xCenter]
                dict lappend pin_layers $name [[$box getTechLayer] getName]
            }
        }
    }
    set wrong {}
    dict for {name edge} $sides {
        switch -glob -- $name {
            fill_in* { set want south }
            fill_out* { set want north }
            VDD - VSS { continue }
            default { set want west }
        }
        if {$edge ne $want} {
            lappend wrong "$name on '$edge', not $want"
        }
    }
    result "pin sides" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [lrange $wrong 0 4] : "[dict size $sides] pins"}]

    set fill_faults {}
    for {set bit 0} {$bit < $fill_bits} {incr bit} {
        set in fill_in\[$bit\]
        set out fill_out\[$bit\]
        if {[dict get $pin_x $in] != [dict get $pin_x $out]} {
            lappend fill_faults "bit $bit apart"
        }
        if {[dict get $pin_layers $in] ne $fill_layer || [dict get $pin_layers $out] ne $fill_layer} {
            lappend fill_faults "bit $bit off $fill_layer"
        }
        if {$bit > 0 && [dict get $pin_x $in] <= [dict get $pin_x fill_in\[[expr {$bit - 1}]\]]} {
            lappend fill_faults "bit $bit out of order"
        }
    }
    result "fill pins aligned" [expr {![llength $fill_faults]}] \
        [expr {[llength $fill_faults] ? [lrange $fill_faults 0 4] : "$fill_bits bits on $fill_layer in order"}]

    # FILL STAGE 1
    # Every stage 1 flop stands at its fill_in pin: its D pin within the
    # distance above of the pin, along x and y.
    set stage1 {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_fill_south\.fill_q\\\[(\d+)\\\]} [$inst getName] -> bit]} {
            dict set stage1 $bit $inst
        }
    }
    set far {}
    set worst 0.0
    set worst_bit ""
    for {set bit 0} {$bit < $fill_bits} {incr bit} {
        if {![dict exists $stage1 $bit]} {
            lappend far "bit $bit has no stage 1 flop"
            continue
        }
        set pin [[lindex [[$block findBTerm fill_in\[$bit\]] getBPins] 0] getBBox]
        lassign [[[dict get $stage1 $bit] findITerm D] getAvgXY] found x y
        set distance [microns [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]]
        if {$distance > $worst} {
            set worst $distance
            set worst_bit $bit
        }
        if {$distance > $max_stage1_distance} {
            lappend far [format "bit %d at %.2f um" $bit $distance]
        }
    }
    result "fill stage 1 at its pins" [expr {![llength $far]}] \
        [format "%d of %d over %.1f um, worst %.2f um (bit %s) %s" [llength $far] $fill_bits \
            $max_stage1_distance $worst $worst_bit [lrange $far 0 4]]

    # LAYERS
    # No signal pin above the top routing layer, and supply straps on the layers
    # above it.
    set above {}
    dict for {name layers} $pin_layers {
        if {$name in {VDD VSS}} continue
        foreach layer $layers {
            if {[level $layer] > [level $top_layer]} {
                lappend above $name
            }
        }
    }
    set supply_layers_found {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend supply_layers_found [[$box getTechLayer] getName]
                }
            }
        }
    }
    set missing {}
    foreach layer $supply_layers {
        if {$layer ni $supply_layers_found} {
            lappend missing $layer
        }
    }
    result "nothing above $top_layer" [expr {![llength $above]}] "[llength $above] [lrange $above 0 4]"
    result "supply mesh on [join $supply_layers {, }]" [expr {![llength $missing]}] \
        [expr {[llength $missing] ? "no straps on $missing" : "straps on [lsort -unique $supply_layers_found]"}]

    # SCAN CHAINS
    # Each chain is traced from its scan_in port through SI pins, across buffers
    # and inverters that repair put in. Chains without a clock pass no top flop
    # and go straight through the stack, from u_tile_0 to u_tile_7, to their
    # scan_out ports. The others end on their own scan_out ports, every flop
    # of a chain is on the chain's clock, no synchronizer stage is on a chain,
    # and no chain is longer than a chain through the stack.
    proc is_buffer {inst} {
        set inputs 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} { incr inputs }
            if {[$iterm isOutputSignal]} { incr outputs }
        }
        expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] findMTerm SI] eq "NULL"}
    }

    # The SI pins, and the scan pins of blocks and scan ports, that a net reaches
    # through buffers. Functional loads of the same net are passed over.
    proc chain_loads {net} {
        set loads {}
        set ends {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend ends [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend loads $inst
                } elseif {[[$inst getMaster] isBlock]} {
                    if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                        lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
                    }
                } elseif {[is_buffer $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                }
            }
        }
        list $loads $ends
    }

    # The clock port behind a flop, through buffers, inverters and clock gates.
    proc clock_of {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 64} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} break
            set clock_pin [$driver findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$driver findITerm A]
            }
            if {$clock_pin eq "NULL"} break
            set net [$clock_pin getNet]
        }
        return ""
    }

    # Spare flops stay off the chains.
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
            incr scan_flops
        }
    }
    set lengths {}
    set chain_faults {}
    set stitched 0
    for {set chain 0} {$chain < [llength $target_chain_clocks]} {incr chain} {
        set clock [lindex $target_chain_clocks $chain]
        set port [$block findBTerm scan_in\[$chain\]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend chain_faults "chain $chain has no scan_in port"
            continue
        }
        set net [$port getNet]
        set length 0
        while {1} {
            lassign [chain_loads $net] loads ends
            if {[llength $loads] + [llength $ends] > 1} {
                lappend chain_faults "chain $chain forks after $length flops"
                break
            }
            if {![llength $loads]} break
            set flop [lindex $loads 0]
            if {[matches [$flop getName] $synchronizer_stages]} {
                lappend chain_faults "chain $chain holds the synchronizer stage [$flop getName]"
            }
            if {$clock ne "" && [clock_of $flop] ne $clock} {
                lappend chain_faults "chain $chain holds [$flop getName] on '[clock_of $flop]'"
            }
            incr length
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL" || $length > $scan_flops} {
                lappend chain_faults "chain $chain breaks at [$flop getName]"
                break
            }
        }
        set want scan_out\[$chain\]
        if {$clock eq ""} {
            if {$length > 0} {
                lappend chain_faults "chain $chain passes $length top flops on its way to the stack"
            }
            set want u_tile_0/scan_in\[$chain\]
            for {set index 0} {$index < $tile_count && $ends eq [list $want]} {incr index} {
                set out [[$block findInst u_tile_$index] findITerm scan_out\[$chain\]]
                lassign [chain_loads [$out getNet]] loads ends
                set want [expr {$index < $tile_count - 1 ? "u_tile_[expr {$index + 1}]/scan_in\[$chain\]" : "scan_out\[$chain\]"}]
            }
        }
        if {$ends ne [list $want]} {
            lappend chain_faults "chain $chain reaches '$ends', not $want"
        }
        if {$length > $max_chain_length} {
            lappend chain_faults "chain $chain holds $length flops, more than $max_chain_length"
        }
        lappend lengths $length
        incr stitched $length
    }
    if {$stitched != $scan_flops} {
        lappend chain_faults "$stitched of $scan_flops scan flops are on chains"
    }
    result "scan chains" [expr {![llength $chain_faults]}] \
        [expr {[llength $chain_faults] ? [lrange $chain_faults 0 4] : "top flops a chain $lengths"}]
}

set report [open $::env(REPORT) a]
puts $report [join $results \n]
close $report
if {$failures} {
    error "$failures floorplan or scan targets missed, see $::env(REPORT)"
}
