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
# so their registers are balanced with the top's own. Register clock pins may
# see 60 ps of slew at the typical corner, which is about 85 ps at the slow
# one that the tree is built for.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew 20 -max_sink_slew 80 -no_timing

# SRAMS ON THE REGISTER TREE
# Each macro gets a buffer of its own beside the leaf buffer nearest its clock
# pin, among those behind buffers alone and not behind a clock gate, and
# driven from the same net. A macro's clock pin on a leaf net itself would
# slow the edges at that leaf's registers.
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set sram_report {}
dict for {inst root} $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [clock_leaves $root] {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [[$driver getFirstOutput] getAvgXY] found net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set name [lindex [split [$inst getName] .] 0]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_$name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer getFirstOutput] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend sram_report [format "%-28s beside %-24s %.1f um" [$inst getName] [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}
global_connect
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

# PORT BUFFERS
# Every port that switches meets a buffer alone. They are added once repair
# has put its hold buffers before most inputs, and an input whose loads are
# all buffers is left as it is. The new buffers are kept through later
# repairs, which would otherwise take some of them out again, and they are
# SLVT, because the reset pins' paths in shift mode have no time for a slow
# one.
proc is_buffer {iterm} {
    set master [[$iterm getInst] getMaster]
    get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer
}

set port_buffer BUFx4f_ASAP7_75t_SL
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} continue
    set others {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
        if {![is_buffer $iterm] || ([$iterm isOutputSignal] && [llength [$net getITerms]] > 1)} {
            lappend others $iterm
        }
    }
    if {![llength $others] || ([$bterm getIoType] eq "INPUT" && !$loads)} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_report 6_cts
set report [open $build/reports/6_cts.srams.rpt w]
puts $report [join $sram_report \n]
close $report
write_db $build/6_1_tree.odb
