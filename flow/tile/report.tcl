source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
set mode $::env(MODE)

read_db $build/5_place.odb
read_sdc $sdc($mode)
source $platform/setRC.tcl
estimate_parasitics -placement
set reports $build/reports/5_place_$mode

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.max.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports.min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# PATH CLASSES
# The worst setup path into each register stage of the columns, from the B
# inputs to the operand registers, and through the B feedthrough.
proc class_line {channel class paths} {
    set path [lindex $paths 0]
    if {$path eq ""} {
        puts $channel [format "%-12s no path" $class]
        return
    }
    puts $channel [format "%-12s %8.1f ps  %s -> %s" $class [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set classes [open $reports.classes.rpt w]
foreach {class from to} {
    multiply    {}     g_column*product*_q*
    addend      {}     g_column*addend_q*
    accumulate  {}     g_column*acc_*_q*
    b_select    b_in*  g_column*operand_b*
} {
    set cells [get_cells -quiet $to]
    if {![llength $cells]} continue
    set ends [get_pins -of_objects $cells -filter "direction == input"]
    if {$from eq ""} {
        class_line $classes $class [find_timing_paths -path_delay max -to $ends]
    } else {
        class_line $classes $class [find_timing_paths -path_delay max -from [get_ports $from] -to $ends]
    }
}
class_line $classes b_feedthrough [find_timing_paths -path_delay max -to [get_ports b_out*]]
close $classes

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set summary [open $reports.rpt w]
puts $summary [format "mode                  %s" $mode]
puts $summary [format "worst setup slack     %.1f ps" $wns]
puts $summary [format "total negative slack  %.1f ps" $tns]
puts $summary [format "worst hold slack      %.1f ps (ideal clocks)" $hold]
puts $summary [format "cells                 %d (taps not counted)" $cells]
puts $summary [format "cell area             %.1f um2" $area]
puts $summary [format "core area             %.1f um2" $core_area]
puts $summary [format "utilization           %.2f %%" [expr {100.0 * $area / $core_area}]]
puts $summary [format "SLVT cells            %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

# CHECKS
# An unconstrained endpoint, an illegal or unplaced cell or macro, or a supply
# pin off its net stops the flow here. Spare flops have their clock pins on a
# tie, so they are listed as unclocked, and only they may be.
check_setup -verbose > $reports.setup.rpt
set gaps {}
set unclocked 0
set channel [open $reports.setup.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp {^  (\S+)$} $line -> name]} {
        if {!$unclocked || ![regexp {^spare_\d+_flop/CLK$} $name]} {
            lappend gaps $name
        }
    } elseif {[string trim $line] ne ""} {
        set unclocked [regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $line]
        if {!$unclocked} {
            lappend gaps $line
        }
    }
}
close $channel
if {[llength $gaps]} {
    error "check_setup in $mode mode reports gaps in the constraints: [lrange $gaps 0 4]"
}

check_placement -verbose -report_file_name $reports.placement.rpt

set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro [$inst getName] is not fixed inside the core"
        }
    }
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net grid: $message"
    }
}
if {[llength $faults]} {
    error "[llength $faults] placement or supply faults, first: [lrange $faults 0 4]"
}
