source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)

# TARGETS
set target_utilization 58.0
set utilization_tolerance 1.0
set target_spare_share 1.5
set spare_share_tolerance 0.5
set target_aspect 3.0
set aspect_tolerance 0.1
set target_die_height 31.59
set top_layer M6
set supply_layer M6
set target_chains 4
set chain_spread 2

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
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
    global tech
    [$tech findLayer $layer] getRoutingLevel
}

# FLOW SETTINGS
result "settings utilization" [expr {$core_utilization == $target_utilization}] "core_utilization $core_utilization"
# A grade that fixes the rows keeps the die height of the 1.0 GHz tile.
if {[info exists core_rows]} {
    set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
    set die_height [expr {2 * $core_margin + $core_rows * $row_height}]
    result "settings rows" [expr {abs($die_height - $target_die_height) < 1e-6}] \
        [format "core_rows %d, die height %.3f um" $core_rows $die_height]
} else {
    result "settings aspect" [expr {$outline_aspect == $target_aspect}] "outline_aspect $outline_aspect"
}
result "settings routing layers" [expr {[level $max_routing_layer] <= [level $top_layer]}] \
    "$min_routing_layer-$max_routing_layer"
result "settings chains" [expr {[llength $scan_chain_clocks] == $target_chains}] "$scan_chain_clocks"

# UTILIZATION AND OUTLINE
# Utilization is the cell area over the core, taps and spares left out. The
# spares' share is given beside it, of the other cells' area.
set area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $cell_area}]
    } else {
        set area [expr {$area + $cell_area}]
    }
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f %% of the core" $utilization]
set spare_share [expr {100.0 * $spare_area / $area}]
result "spare share" [expr {abs($spare_share - $target_spare_share) <= $spare_share_tolerance}] \
    [format "%.2f %%, %.2f um2" $spare_share [expr {$spare_area / ($dbu * $dbu)}]]
set aspect [expr {double([$die dx]) / [$die dy]}]
set outline [format "%.3f x %.3f um, %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect]
if {[info exists core_rows]} {
    result "outline height" [expr {abs(double([$die dy]) / $dbu - $target_die_height) < 0.001}] $outline
} else {
    result "outline aspect" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] $outline
}

# PINS
set edges {}
set pin_x {}
set pin_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge ""
            if {[$box yMax] == [$die yMax]} { set edge north }
            if {[$box yMin] == [$die yMin]} { set edge south }
            if {[$box xMin] == [$die xMin]} { set edge west }
            if {[$box xMax] == [$die xMax]} { set edge east }
            dict set edges $name $edge
            dict set pin_x $name [$box xCenter]
            dict lappend pin_layer $name $layer
        }
    }
}

set wrong {}
dict for {name edge} $edges {
    switch -glob -- $name {
        b_in* - scan_in* { set want north }
        b_out* - scan_out* { set want south }
        dr_word* { set want east }
        VDD - VSS { continue }
        default { set want west }
    }
    if {$edge ne $want} {
        lappend wrong "$name on '$edge', not $want"
    }
}
result "pin sides" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [lrange $wrong 0 4] : "[dict size $edges] pins"}]

# B pins of column n lie over its slice, on the vertical pin layer, and each
# b_out stands within one track of its b_in.
set track [[$tech findLayer $pin_layer_vertical] getPitch]
set slice_pitch [expr {double([$core dx]) / $columns}]
set off_slice {}
set apart {}
set off_layer {}
for {set index 0} {$index < 4 * $columns * 8} {incr index} {
    set column [expr {($index % ($columns * 8)) / 8}]
    foreach port [list b_in\[$index\] b_out\[$index\]] {
        set x [dict get $pin_x $port]
        if {$x < [$core xMin] + $column * $slice_pitch || $x > [$core xMin] + ($column + 1) * $slice_pitch} {
            lappend off_slice $port
        }
        if {[dict get $pin_layer $port] ne $pin_layer_vertical} {
            lappend off_layer $port
        }
    }
    if {abs([dict get $pin_x b_in\[$index\]] - [dict get $pin_x b_out\[$index\]]) > $track} {
        lappend apart $index
    }
}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    if {abs([dict get $pin_x scan_in\[$chain\]] - [dict get $pin_x scan_out\[$chain\]]) > $track} {
        lappend apart scan$chain
    }
}
result "b pins over their slice" [expr {![llength $off_slice]}] "[llength $off_slice] off [lrange $off_slice 0 4]"
result "b pins on $pin_layer_vertical" [expr {![llength $off_layer]}] "[llength $off_layer] off [lrange $off_layer 0 4]"
result "south pins below north pins" [expr {![llength $apart]}] "[llength $apart] apart [lrange $apart 0 4]"

# LAYERS
# No pin or supply shape lies above the top layer, and the supply pins are
# on the supply layer alone.
set above {}
dict for {name layers} $pin_layer {
    foreach layer $layers {
        if {[level $layer] > [level $top_layer]} {
            lappend above $name
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level $top_layer]} {
                lappend above [$net getName]
            }
        }
    }
}
result "nothing above $top_layer" [expr {![llength $above]}] "[llength $above] [lrange [lsort -unique $above] 0 4]"
set supply_faults {}
foreach net {VDD VSS} {
    if {![dict exists $pin_layer $net]} {
        lappend supply_faults "$net has no pin"
        continue
    }
    foreach layer [lsort -unique [dict get $pin_layer $net]] {
        if {$layer ne $supply_layer} {
            lappend supply_faults "$net pin on $layer"
        }
    }
}
result "supply pins on $supply_layer" [expr {![llength $supply_faults]}] \
    [expr {[llength $supply_faults] ? $supply_faults : "[llength [dict get $pin_layer VDD]] VDD, [llength [dict get $pin_layer VSS]] VSS"}]

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins, across buffers
# and inverters that repair may have put in, to its scan_out port.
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

# The SI pins and ports that a net reaches through buffers and inverters.
proc chain_loads {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $inst
            } elseif {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    list $loads $ports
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
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    while {1} {
        lassign [chain_loads $net] loads ports
        if {[llength $loads] > 1} {
            lappend chain_faults "chain $chain forks after $length flops"
            break
        }
        if {![llength $loads]} break
        set last [lindex $loads 0]
        incr length
        set net [[$last findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            lappend chain_faults "chain $chain breaks at [$last getName]"
            break
        }
    }
    if {$ports ne [list scan_out\[$chain\]]} {
        lappend chain_faults "chain $chain ends at '$ports', not scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *sync_stage1* [$last getName]]} {
        lappend chain_faults "chain $chain ends on the first stage [$last getName]"
    }
    lappend lengths $length
    incr stitched $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$stitched != $scan_flops} {
    lappend chain_faults "$stitched of $scan_flops scan flops are on chains"
}
if {$spread > $chain_spread} {
    lappend chain_faults "lengths differ by $spread"
}
result "scan chains" [expr {![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? $chain_faults : "lengths $lengths"}]

set report [open $::env(REPORT) w]
puts $report [join $results \n]
close $report
puts [join $results \n]
if {$failures} {
    error "$failures of [llength $results] floorplan and scan checks failed"
}
