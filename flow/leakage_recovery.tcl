# MODES AND CORNERS
# As in the ECO stage: functional mode at the scenes that corners.tcl
# defines, scan shift at SS and FF, all on the wires that OpenROAD extracts
# from the routed DEF, which is how sign-off extracts them.
proc kit_libraries {kit} {
    set names {}
    foreach lib [get_libs *] {
        set name [get_full_name $lib]
        if {[string match *_${kit}_* $name] || [string match *_$kit $name]
            || ![regexp {_(SS|TT|FF)(_|$)} $name]} {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}

set recovery_scenes {slow {func SS} fast {func FF} shift_slow {shift SS} shift_fast {shift FF}}
set slow_scenes {slow shift_slow}

source $platform/setRC.tcl
write_def $build/${recovery_output}_input.def
set ::env(LEVEL) $level
set ::env(DEF) $build/${recovery_output}_input.def
set ::env(SPEF) $build/${recovery_output}_input.spef
exec openroad -no_init -exit flow/extract.tcl > $build/logs/${recovery_output}_extract.log 2>@1
read_spef $build/${recovery_output}_input.spef

set ::clock_tree_built 1
set_mode func
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_mode shift
define_scene shift_slow -mode shift -liberty [kit_libraries SS]
define_scene shift_fast -mode shift -liberty [kit_libraries FF]
read_spef -corner shift_slow $build/${recovery_output}_input.spef
read_spef -corner shift_fast $build/${recovery_output}_input.spef
read_sdc $sdc(shift)
set_propagated_clock [all_clocks]

# FIGURES
proc recovery_figures {} {
    global recovery_scenes
    set figures {}
    foreach scene [dict keys $recovery_scenes] {
        dict set figures $scene setup [worst_slack -max -scene $scene]
        dict set figures $scene hold [worst_slack -min -scene $scene]
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    return $figures
}

# Leakage of every cell at the slow corner, in watts
proc slow_leakage {insts} {
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [lindex [sta::instance_power $inst slow] 2]}]
    }
    return $total
}

# Worst setup and hold slack over the pins of one instance, in ps
proc pin_slacks {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {[string is double -strict $max] && $max < $setup} {
            set setup $max
        }
        if {[string is double -strict $min] && $min < $hold} {
            set hold $min
        }
    }
    list $setup $hold
}

# CANDIDATES
# Every SLVT and LVT cell but the spares and the drivers of clock nets. A
# cell that drives a port in port_ends has paths from port to port alone,
# and keeps the port margin. A cell under dont_touch (the slice registers)
# takes part, because a swap keeps its footprint and site, and its mark is
# set again after the swap.
set block [ord::get_db_block]
set db [ord::get_db]
set candidates {}
set cell_margin [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(SL|L)$} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock 0
    set margin $setup_margin
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[$net getSigType] eq "CLOCK"} {
            set clock 1
        }
        foreach bterm [$net getBTerms] {
            foreach pattern $port_ends {
                if {[string match $pattern [$bterm getName]]} {
                    set margin $port_margin
                }
            }
        }
    }
    if {!$clock} {
        lappend candidates $inst
        dict set cell_margin $inst $margin
    }
}

proc swap_master {inst master} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $touch
}

# The worst end of a mode may be one that keeps the port margin, so the
# whole design is held to the lower of the two margins. The cells' own
# checks hold each path to its margin.
proc design_holds {reference} {
    global recovery_scenes slow_scenes setup_margin port_margin hold_margin
    set now [recovery_figures]
    foreach scene [dict keys $recovery_scenes] {
        set setup [dict get $now $scene setup]
        set floor [expr {min($setup_margin, $port_margin, [dict get $reference $scene setup])}]
        if {$scene in $slow_scenes && $setup < $floor} {
            return 0
        }
        if {[dict get $now $scene hold] < min($hold_margin, [dict get $reference $scene hold])} {
            return 0
        }
    }
    foreach limit {slew capacitance fanout} {
        if {[dict get $now $limit] > [dict get $reference $limit]} {
            return 0
        }
    }
    return 1
}

# SWAPS
# Two passes climb one step each, SLVT to LVT and then LVT to RVT, so a
# cell that cannot take RVT can still leave SLVT. In each pass the cells
# with the most setup slack go first, in batches. A batch is swapped as a
# whole and timed once, and every cell of it whose paths then miss its setup
# margin at SS in either mode, or whose hold slack at SS or FF fell below
# the hold margin (or below what it was, where it was lower), goes back,
# until none does. A batch that leaves the design short of a margin or with
# a new slew or load violation goes back whole.
set before [recovery_figures]
set all_cells [get_cells *]
set leakage_before [slow_leakage $all_cells]
set swaps [dict create]

proc swap_batch {batch} {
    global db before
    set taken {}
    foreach entry $batch {
        lassign $entry inst stem to setup hold
        set sta_inst [sta::db_inst_to_sta $inst]
        set old [$inst getMaster]
        set new [$db findMaster ${stem}$to]
        if {$new eq "NULL"} continue
        set leakage [lindex [sta::instance_power $sta_inst slow] 2]
        swap_master $inst $new
        lappend taken [list $inst $old $new $hold $leakage $sta_inst]
    }
    while {1} {
        set failed {}
        set kept {}
        foreach item $taken {
            lassign $item inst old new hold_before leakage sta_inst
            lassign [pin_slacks $sta_inst] setup hold
            if {$setup < [dict get $::cell_margin $inst] || $hold < min($hold_before, $::hold_margin)} {
                lappend failed $item
            } else {
                lappend kept $item
            }
        }
        if {![llength $failed]} break
        foreach item $failed {
            swap_master [lindex $item 0] [lindex $item 1]
        }
        set taken $kept
    }
    if {![design_holds $before]} {
        foreach item $taken {
            swap_master [lindex $item 0] [lindex $item 1]
        }
        return {}
    }
    set done {}
    foreach item $taken {
        lassign $item inst old new hold_before leakage sta_inst
        lassign [pin_slacks $sta_inst] setup hold
        set saved [expr {($leakage - [lindex [sta::instance_power $sta_inst slow] 2]) * 1e9}]
        lappend done [list [$inst getName] [$old getName] [$new getName] $setup $hold $saved]
    }
    return $done
}

set batch_size 200
foreach {from to} {SL L L R} {
    set order {}
    foreach inst $candidates {
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem flavour]} continue
        if {$flavour ne $from} continue
        lassign [pin_slacks [sta::db_inst_to_sta $inst]] setup hold
        if {$setup >= [dict get $cell_margin $inst]} {
            lappend order [list $inst $stem $to $setup $hold]
        }
    }
    set order [lsort -real -decreasing -index 3 $order]
    for {set first 0} {$first < [llength $order]} {incr first $batch_size} {
        foreach swap [swap_batch [lrange $order $first [expr {$first + $batch_size - 1}]]] {
            dict lappend swaps [lindex $swap 0] $swap
        }
    }
}

# REPORT
set after [recovery_figures]
set leakage_after [slow_leakage $all_cells]
set out [open $build/reports/$recovery_output.rpt w]
puts $out "Leakage recovery of $design on the routed database"
puts $out ""
puts $out [format "setup margin %.1f ps, %.1f ps for cells that drive %s; hold margin %.1f ps" \
    $setup_margin $port_margin [join $port_ends {, }] $hold_margin]
puts $out ""
puts $out [format "%-26s %9s %9s" "Worst slack (ps)" before after]
foreach {scene label} $recovery_scenes {
    foreach check {setup hold} {
        puts $out [format "%-26s %9.1f %9.1f" "[lindex $label 0] [lindex $label 1] $check" \
            [dict get $before $scene $check] [dict get $after $scene $check]]
    }
}
foreach limit {slew capacitance fanout} {
    puts $out [format "%-26s %9d %9d" "$limit violations" [dict get $before $limit] [dict get $after $limit]]
}
puts $out [format "%-26s %9.4f %9.4f" "leakage at SS (mW)" [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}]]
puts $out ""
set counts [dict create]
set total 0
dict for {name cell_swaps} $swaps {
    foreach swap $cell_swaps {
        dict incr counts "[regsub {.*_75t_} [lindex $swap 1] {}] to [regsub {.*_75t_} [lindex $swap 2] {}]"
        incr total
    }
}
puts $out "$total swaps on [dict size $swaps] of [llength $candidates] candidate cells\
    ([join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }])"
puts $out "slack columns: worst setup and hold through the cell once its batch was timed"
foreach name [lsort [dict keys $swaps]] {
    foreach swap [dict get $swaps $name] {
        lassign $swap name old new setup hold saved
        puts $out [format "swapped  %s %s -> %s setup %.1f ps hold %.1f ps saves %.2f nW" \
            $name $old $new $setup $hold $saved]
    }
}
close $out
source [file join [file dirname [info script]] end_slacks.tcl]
write_end_slacks $build/reports/${recovery_output}_ends.tsv $recovery_scenes

write_db $build/$recovery_output.odb
