source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $build/5_place.odb
read_sdc $sdc(func)
source $platform/setRC.tcl
tool_settings cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the SRAM macros on a tree of their own, clocked
# well ahead of the registers that write them, and hold repair would then
# need far more buffers. Their clock pins leave the clock net here and join
# the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $tile_master} continue
    set pin [$inst findITerm clk]
    dict set srams $inst [$pin getNet]
    $pin disconnect
}

# CLOCK TREE
# The tree is sized with M5's resistance, on which it is routed. The tiles'
# clock pins are sinks with the insertion delay that their timing views give,
# so their registers are balanced with the top's own.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew 20 -no_timing

# SRAMS ON THE REGISTER TREE
# Each macro takes the leaf net, behind buffers alone and not behind a clock
# gate, that comes nearest its clock pin with any of its pins.
proc clock_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

set sram_report {}
dict for {inst root} $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [clock_leaves $root] {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found net_x net_y
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $pin connect $best
    lappend sram_report [format "%-28s %-28s %.1f um" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands. scan_en is left free, so that shift paths
# get hold repair too.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

# REPAIR
# Setup is repaired at the slow corner and hold at both.
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_report 6_cts
set report [open $build/reports/6_cts.srams.rpt w]
puts $report [join $sram_report \n]
close $report
write_db $build/6_1_tree.odb
