source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
source $platform/setRC.tcl
tool_settings route

# FILL STAGE 1 FLOPS
# Each stage 1 flop drives its bit's fill driver (INVx13) alone. Repair does
# not size these fixed flops, and at SDFHx1 the driver's slow input edge cost
# the 288 drivers 0.25 mW more at TT than behind the SDFHx2 that repair gave
# the loose flops of release 1.1. They are sized up here, once the tree and
# its repairs are done, so that both stay as they were, and the legalizer
# moves the neighbours that stand in the room that placement kept for them.
set block [ord::get_db_block]
set stage1_master [[ord::get_db] findMaster SDFHx2_ASAP7_75t_R]
set stage1_count 0
foreach inst [$block getInsts] {
    if {![string match {u_fill_south.fill_q\\\[*} [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R"} continue
    $inst swapMaster $stage1_master
    incr stage1_count
}
puts "$stage1_count fill stage 1 flops sized up to SDFHx2"
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# The clock keeps to M4 to M7, the layers that the tree was sized for. M7 keeps
# all its tracks, because over the stack the fill bus takes its planned share
# of them and the rest is all that the top has there. A route that ends with
# overflow stops the flow here.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M6 0.2
set_global_routing_layer_adjustment $max_routing_layer 0
global_route -verbose -congestion_report_file $build/reports/7_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Hold aims at route_hold_margin, whose derivation is with the settings.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $route_hold_margin
# Hold repair's delay cells are weak, and one far from its load breaks the
# slew limit, so the limits are repaired once more.
repair_design

# FAR LEAF BUFFERS
# The tree builder put the leaf buffers of the drain entries' gated clocks on
# the rows just outside the east band, up to 43.6 um from their flops, whose
# clock pins then read up to 67.3 ps of slew at TT in sign-off against its
# 60 ps. Where a level sets clock_leaf_slew (ps), a buffer that drives flops
# alone and whose flops read more slew than that at SS on the global routes
# moves to the middle of its flops, and joins their band's group, since the
# legalizer keeps a cell of no group out of a band. It moves after the
# repairs, so that they run as without it, and before legalization and
# detailed routing, so that the router, the fill inputs' delay cells and the
# ECO see it where it stands.
set leaf_lines {}
if {[info exists clock_leaf_slew]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set flops {}
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                lappend flops [$iterm getInst]
            } else {
                incr others
            }
        }
        if {$driver eq "" || ![llength $flops] || $others
            || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        set worst 0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] eq "input"} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst <= $clock_leaf_slew} continue
        set x 0
        set y 0
        foreach flop $flops {
            lassign [$flop getLocation] flop_x flop_y
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        set x [expr {round($x / [llength $flops])}]
        set y [expr {round($y / [llength $flops])}]
        set groups [lsort -unique [lmap flop $flops {$flop getGroup}]]
        if {[llength $groups] == 1 && $groups ne "NULL" && [$driver getGroup] eq "NULL"} {
            $groups addInst $driver
        }
        lassign [$driver getLocation] from_x from_y
        $driver setLocation $x $y
        lappend leaf_lines [list $driver $worst $from_x $from_y [llength $flops]]
    }
}

detailed_placement
set report [open $build/reports/7_leaves.rpt w]
foreach move $leaf_lines {
    lassign $move driver worst from_x from_y flops
    lassign [$driver getLocation] x y
    puts $report [format "%s: %d flops, %.1f ps of slew at SS on the global routes; moved from (%.3f, %.3f) to (%.3f, %.3f)" \
        [$driver getName] $flops $worst [expr {double($from_x) / $dbu}] [expr {double($from_y) / $dbu}] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {![llength $leaf_lines]} {
    puts $report "no leaf buffer moved"
}
close $report
global_route -end_incremental
estimate_parasitics -global_routing
write_stage_report 7_global_route

# FILL BUS GUIDES
# Each long fill run gets its guides anew, with its M7 trunk in the gcell
# column of the bit's own track, from the driver's gcell to the repeater's.
# The global router takes the middle of a pin's shape as its place, and the
# middle of the driver's wide output lies 0.34 um west of the track, so it
# ran some trunks in the column west of their tracks. The detailed router
# keeps to the guide and took the track nearest the pin inside it, up to six
# tracks off and one track from a neighbour.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gcells [$block getGCellGrid]
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]
set fill_layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend fill_layers [$tech findLayer $name]
}
set trunk_layer [$tech findLayer M7]

proc gcell_span {grid value} {
    set index [lsearch -integer -bisect $grid $value]
    list [lindex $grid $index] [lindex $grid [expr {$index + 1}]]
}

proc add_guide {net layer via_layer x0 y0 x1 y1 term} {
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect $x0 $y0 $x1 $y1] 0]
    $guide setIsConnectedToTerm $term
}

for {set bit 0} {$bit < $fill_bits} {incr bit} {
    set net [[[$block findInst fill_repeater_$bit] findITerm A] getNet]
    set track [[[lindex [[$block findBTerm fill_in\[$bit\]] getBPins] 0] getBBox] xCenter]
    lassign [gcell_span $grid_x $track] column_x0 column_x1
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set rows {}
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        lassign [gcell_span $grid_y [$pin yCenter]] y0 y1
        set x0 [expr {min($column_x0, [lindex [gcell_span $grid_x [$pin xMin]] 0])}]
        set x1 [expr {max($column_x1, [lindex [gcell_span $grid_x [$pin xMax]] 1])}]
        for {set index 0} {$index < [llength $fill_layers]} {incr index} {
            set layer [lindex $fill_layers $index]
            set via_layer [lindex $fill_layers [expr {$layer eq $trunk_layer ? $index - 1 : $index + 1}]]
            add_guide $net $layer $via_layer $x0 $y0 $x1 $y1 1
        }
        lappend rows $y0 $y1
    }
    add_guide $net $trunk_layer $trunk_layer $column_x0 [tcl::mathfunc::min {*}$rows] \
        $column_x1 [tcl::mathfunc::max {*}$rows] 0
}

# ANTENNAS
# The platform's technology LEF states no antenna rules, so there is nothing
# to repair. The check stays, for a changed LEF.
check_antennas -report_file $build/reports/7_antennas.rpt

# DETAILED ROUTE
# The tool settings may add options of the router's own, such as nets that it
# routes first.
set fill_nets {}
foreach pin [get_pins fill_repeater_*/*] {
    lappend fill_nets [get_full_name [get_nets -of_objects $pin]]
}
set route_options {}
tool_settings detailed_route

proc route_in_detail {} {
    global build min_routing_layer max_routing_layer route_options
    detailed_route -output_drc $build/reports/7_route_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -droute_end_iter 64 -verbose 1 {*}$route_options
}
route_in_detail

# FILL INPUT DELAY CELLS
# Hold repair pads the fill inputs past their need, and a delay cell costs
# about three times as much at SS as it gives at FF. After routing, sign-off
# read 31 to 70 ps of hold slack at FF on these inputs, while their setup
# slack at SS fell to -1.1 ps in flat timing. On extracted wires, delay cells
# are taken out again, the slowest first, or sized down, as long as each input
# keeps the margin below at FF, and their nets are routed again. The first cell after
# the port stays, as the port's buffer.
extract_routed_parasitics $build/7_route.spef

proc report_text {args} {
    sta::redirect_string_begin
    {*}$args
    sta::redirect_string_end
}

proc fill_delay_cells {port} {
    set cells {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]
            || [$inst isDoNotTouch]} break
        lappend cells [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $cells
}

# The margin is fill_hold_margin, whose derivation is with the settings.
set hold_margin $fill_hold_margin
set removals {}
set resized {}
for {set bit 0} {$bit < $fill_bits} {incr bit} {
    set port fill_in\[$bit\]
    set path [lindex [find_timing_paths -path_delay min -corner fast -from [get_ports $port]] 0]
    set slack [get_property $path slack]
    set text [report_text report_checks -path_delay min -corner fast -from [get_ports $port] -digits 1]
    set delays {}
    foreach cell [lrange [fill_delay_cells $port] 1 end] {
        if {![regexp "\n +(\[0-9.\]+) +\[0-9.\]+ \[v^\] $cell/Y " $text -> delay]} {
            error "no delay of $cell on the hold path of $port"
        }
        lappend delays [list $cell $delay]
    }
    foreach entry [lsort -real -decreasing -index 1 $delays] {
        lassign $entry cell delay
        if {$slack - $delay >= $hold_margin} {
            lappend removals $cell
            set slack [expr {$slack - $delay}]
        }
    }

    # The cells that stay are sized down a step at a time while the input
    # keeps the margin, the removals above counted in. A removal alone is too
    # coarse: fill_in[131] kept 50.8 ps of hold at FF and +105.9 ps of setup
    # at SS in sign-off, because taking out its slowest cell would have left
    # it below the margin.
    set removed [expr {[get_property $path slack] - $slack}]
    foreach entry [lsort -real -decreasing -index 1 $delays] {
        set cell [lindex $entry 0]
        if {$cell in $removals} continue
        while {[regexp {^HB([2-4])xp67_(.+)$} [get_property [get_cells $cell] ref_name] -> size flavour]} {
            set master [get_property [get_cells $cell] ref_name]
            replace_cell [get_cells $cell] [lindex [get_lib_cells */HB[expr {$size - 1}]xp67_$flavour] 0]
            set path_after [lindex [find_timing_paths -path_delay min -corner fast -from [get_ports $port]] 0]
            if {[get_property $path_after slack] - $removed < $hold_margin} {
                replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
                break
            }
            if {$cell ni $resized} {
                lappend resized $cell
            }
        }
    }
}
puts "[llength $removals] delay cells taken out of the fill inputs, [llength $resized] sized down"

# REGISTER BRIDGE DELAY CELLS
# The hold registers of the register bridge take the register port's inputs
# through a mux that the reset also passes. Hold repair pads that mux's
# output for the port's hold at FF, which delays the reset's bounded path
# of 1 ns in shift mode as well, a mode that this stage does not time. Two
# HB1xp67 there left addr_hold_q[2] +45.4 ps of shift setup at SS in
# sign-off, and +32.7 ps of hold at FF. Delay cells between the mux and the
# register are taken out, the slowest first, while the register keeps the
# hold aim of the repair above at FF.
proc delay_cells_before {pin_name} {
    set cells {}
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    while {1} {
        set driver {}
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]] || [$driver isDoNotTouch]
            || [llength [[$iterm getNet] getITerms]] != 2} break
        lappend cells [$driver getName]
        set iterm [$driver findITerm A]
    }
    return $cells
}

set bridge_removals {}
foreach register [get_cells -filter "ref_name =~ SDFH*" u_reg_bridge.*_hold_q*] {
    set data_pin [get_full_name $register]/D
    set path [lindex [find_timing_paths -path_delay min -corner fast -to [get_pins $data_pin]] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    set text [report_text report_checks -path_delay min -corner fast -to [get_pins $data_pin] -digits 1]
    set delays {}
    foreach cell [delay_cells_before $data_pin] {
        if {![regexp "\n +(\[0-9.\]+) +\[0-9.\]+ \[v^\] $cell/Y " $text -> delay]} continue
        lappend delays [list $cell $delay]
    }
    foreach entry [lsort -real -decreasing -index 1 $delays] {
        lassign $entry cell delay
        if {$slack - $delay >= 20} {
            lappend bridge_removals $cell
            set slack [expr {$slack - $delay}]
        }
    }
}
puts "[llength $bridge_removals] delay cells taken out ahead of the register bridge's hold registers: [join $bridge_removals {, }]"
lappend removals {*}$bridge_removals

if {[llength $removals] || [llength $resized]} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach cell $resized {
        foreach iterm [[$block findInst $cell] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    foreach cell $removals {
        set output [[$block findInst $cell] findITerm Y]
        set load [lindex [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        remove_buffers [get_cells $cell]
        set net [$load getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach cell $removals {
        if {[$block findInst $cell] ne "NULL"} {
            error "delay cell $cell is still there"
        }
    }
    global_route -end_incremental
    route_in_detail
}
check_antennas -report_file $build/reports/7_antennas_routed.rpt
write_db $build/7_route.odb

# TIMING ON EXTRACTED WIRES
extract_routed_parasitics $build/7_route.spef
write_stage_report 7_route
