source [file join [file dirname [info script]] common.tcl]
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

# The B broadcast ends at the last tile of the stack, through the other seven.
report_checks -path_delay max -to [get_pins {u_tile_7/b_in[*]}] -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $reports.broadcast.rpt
set broadcast_path [lindex [find_timing_paths -path_delay max -to [get_pins {u_tile_7/b_in[*]}]] 0]
set broadcast [get_property $broadcast_path slack]

# PATH CLASSES
# The worst setup path of each class: from the core, fill and register ports
# to the top's registers, from the top's registers to its output ports,
# between the top's own registers on clk, and the B broadcast.
proc class_line {channel class paths} {
    set path [lindex $paths 0]
    if {$path eq ""} {
        puts $channel [format "%-14s no path" $class]
        return
    }
    puts $channel [format "%-14s %8.1f ps  %s -> %s" $class [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set data_inputs [get_ports {cmd_* ld_* dr_ready fill_in* reg_req reg_we reg_addr* reg_wdata*}]
set clk_registers [all_registers -clock clk -edge_triggered]
set classes [open $reports.classes.rpt w]
class_line $classes port_inputs [find_timing_paths -path_delay max -from $data_inputs]
class_line $classes port_outputs [find_timing_paths -path_delay max -to [all_outputs]]
class_line $classes own_logic [find_timing_paths -path_delay max -from $clk_registers -to $clk_registers]
class_line $classes b_broadcast [list $broadcast_path]
close $classes

# CELLS
# Logic cells leave out buffers, inverters that repair added, ties, taps and
# the hard blocks. Utilization counts every cell of the top and the SRAM
# macros over the core outside the stack's bounding box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cells 0
set logic 0
set slvt 0
set area 0.0
set macro_area 0.0
set stack_x0 [$core xMax]
set stack_y0 [$core yMax]
set stack_x1 [$core xMin]
set stack_y1 [$core yMin]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {$name eq $tile_master} {
        set box [$inst getBBox]
        set stack_x0 [expr {min($stack_x0, [$box xMin])}]
        set stack_y0 [expr {min($stack_y0, [$box yMin])}]
        set stack_x1 [expr {max($stack_x1, [$box xMax])}]
        set stack_y1 [expr {max($stack_y1, [$box yMax])}]
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    set area [expr {$area + $size}]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[regexp {^(BUF|TIE|HB)} $name]} continue
    incr logic
}
set stack_area [expr {double($stack_x1 - $stack_x0) * ($stack_y1 - $stack_y0) / ($dbu * $dbu)}]

set summary [open $reports.rpt w]
puts $summary [format "mode                      %s" $mode]
puts $summary [format "worst setup slack         %.1f ps" $wns]
puts $summary [format "total negative slack      %.1f ps" $tns]
puts $summary [format "B broadcast to u_tile_7   %.1f ps slack" $broadcast]
puts $summary [format "worst hold slack          %.1f ps (ideal clocks)" $hold]
puts $summary [format "cells                     %d (taps not counted), %d of them logic" $cells $logic]
puts $summary [format "cell area                 %.1f um2 (taps counted)" $area]
puts $summary [format "SRAM macro area           %.1f um2" $macro_area]
puts $summary [format "core outside the stack    %.1f um2" [expr {$core_area - $stack_area}]]
puts $summary [format "utilization               %.2f %%" [expr {100.0 * ($area + $macro_area) / ($core_area - $stack_area)}]]
puts $summary [format "SLVT cells                %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

# CHECKS
# An unconstrained endpoint, an illegal or unplaced cell or macro, or a supply
# pin off its net stops the flow here. The reset pins are asynchronous and
# bounded by set_max_delay alone, which check_setup lists as missing input
# delays and their synchronizers' first stages as unconstrained. Such an entry
# passes only if a bounded path really starts or ends there.
# Spare flops have their clock pins on a tie, so they are listed as
# unclocked, and only they may be.
check_setup -verbose > $reports.setup.rpt
set gaps {}
set unclocked 0
set channel [open $reports.setup.rpt]
foreach line [split [read $channel] \n] {
    if {![regexp {^  (\S+)$} $line -> name]} {
        set unclocked [regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $line]
        if {[string trim $line] ne "" && !$unclocked
            && ![regexp {^Warning: There (are|is) \d+ (input ports missing set_input_delay|unconstrained endpoints?)\.$} $line]} {
            lappend gaps $line
        }
        continue
    }
    if {$unclocked} {
        if {![regexp {^spare_\d+_flop/CLK$} $name]} {
            lappend gaps $name
        }
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set bounded [find_timing_paths -path_delay max -from $port]
    } else {
        set bounded [find_timing_paths -path_delay max -to [get_pins $name]]
    }
    if {![llength $bounded]} {
        lappend gaps $name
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
            lappend faults "block [$inst getName] is not fixed inside the core"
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
