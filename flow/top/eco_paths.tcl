source [file join [file dirname [info script]] corners.tcl]

# PINS OF THE PATCH
# The ends of the new paths are the data and scan inputs of every flop that
# the patch connects, and their starts are the clock pins of those flops.
# The clock leaves are the clock nets that it names.
set ends {}
set starts {}
set leaves {}
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
    set line [string trim [lindex [split $line ";"] 0]]
    if {![regexp {^connect\s+\{?([^\s\}]+)\}?\s+(\S+)\s+(\S+)} $line -> inst pin net]} continue
    set inst [string map {[ \\[ ] \\]} $inst]
    if {$pin in {D SI}} {
        lappend ends $inst/$pin
    }
    if {$pin eq "CLK"} {
        lappend starts $inst/CLK
    }
    if {[string match clknet_leaf_* $net]} {
        lappend leaves $net
    }
}
close $file

# ARRIVAL AT A LEAF'S FLOPS
# Latest and earliest clock arrival over the leaf's sinks, the first at the
# slow corner and the second at the fast one, in the frozen top and the
# patched one.
proc leaf_spread {net_name} {
    set late {}
    set early {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    return [list [llength $late] [lindex $late 0] [lindex $late end] [lindex $early 0] [lindex $early end]]
}

proc read_stage {folder mode} {
    global sdc
    read_db $folder/8_final.odb
    set ::clock_tree_built 1
    read_sdc $sdc($mode)
    set_propagated_clock [all_clocks]
    read_spef $folder/8_final.spef
}

set mode $::env(MODE)
set report $::env(REPORT)
set out [open $report w]
read_stage $::env(STAGE) $mode
puts $out "[file tail $::env(STAGE)], $mode mode"
puts $out ""
puts $out [format "%-24s %6s %9s %9s %9s %9s %9s" "Clock leaf" sinks "SS first" "SS last" "FF first" "FF last" "SS skew"]
foreach net [lsort -unique $leaves] {
    lassign [leaf_spread $net] count late_first late_last early_first early_last
    puts $out [format "%-24s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $net $count $late_first $late_last \
        $early_first $early_last [expr {$late_last - $late_first}]]
}
close $out

# NEW PATHS
# Only in the patched top, where the patch's pins exist as connected.
if {[get_nets -quiet eco_*] ne ""} {
    set end_pins [get_pins [lsort -unique $ends]]
    set start_pins [get_pins [lsort -unique $starts]]
    report_checks -path_delay max -corner slow -to $end_pins -group_path_count 100 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -path_delay min -corner fast -to $end_pins -group_path_count 100 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -path_delay max -corner slow -from $start_pins -group_path_count 100 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -path_delay min -corner fast -from $start_pins -group_path_count 100 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -path_delay max -corner slow -to $end_pins -digits 1 -fields {slew cap fanout} >> $report
    report_checks -path_delay min -corner fast -to $end_pins -digits 1 -fields {slew cap fanout} >> $report
}
