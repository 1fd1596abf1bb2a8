# MODES AND CORNERS
# Both modes are timed in one session, each at both corners, so that a repair
# for one mode sees what it costs the other. The corners that corners.tcl
# defines become the scenes of functional mode. The constraints are read on
# extracted wires, as sign-off reads them, so that the register that the port
# budgets count from is chosen on the routed clock tree.
set eco_scenes {slow {func SS} fast {func FF} shift_slow {shift SS} shift_fast {shift FF}}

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

# In functional mode the scan enable is left free, as in routing, so that
# the slew of its tree is checked and repaired, which sign-off does in both
# modes. Scan paths are then timed at the functional clock as well.
proc read_modes {spef} {
    global sdc scan_enable
    set ::clock_tree_built 1
    set_mode func
    read_sdc $sdc(func)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports $scan_enable]
    set_mode shift
    define_scene shift_slow -mode shift -liberty [kit_libraries SS]
    define_scene shift_fast -mode shift -liberty [kit_libraries FF]
    read_spef -corner shift_slow $spef
    read_spef -corner shift_fast $spef
    read_sdc $sdc(shift)
    set_propagated_clock [all_clocks]
}

# EXTRACTION
# The layout is extracted by OpenROAD from its DEF, as sign-off extracts it.
# The layout tool's own extraction cuts a long wire into many more segments,
# and its long nets then come out up to 200 ps faster in slew and 15 ps in
# clock latency than in sign-off, so a repair on its figures misses what
# sign-off shows.
proc extract_from_def {name} {
    global build level
    write_def $build/$name.def
    set ::env(LEVEL) $level
    set ::env(DEF) $build/$name.def
    set ::env(SPEF) $build/$name.spef
    exec openroad -no_init -exit flow/extract.tcl > $build/logs/${name}_extract.log 2>@1
    read_spef $build/$name.spef
}

# FIGURES
proc eco_figures {} {
    global eco_scenes
    set figures {}
    foreach scene [dict keys $eco_scenes] {
        dict set figures $scene setup [worst_slack -max -scene $scene]
        dict set figures $scene hold [worst_slack -min -scene $scene]
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    return $figures
}

proc worst_of {figures check} {
    global eco_scenes
    set worst 1e30
    foreach scene [dict keys $eco_scenes] {
        set worst [expr {min($worst, [dict get $figures $scene $check])}]
    }
    return $worst
}

proc limit_violations {figures} {
    expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}
}

# PLACEMENT AND CONNECTIONS
# Master, location and orientation of every instance, and the pins of every
# signal net, to compare after the repairs.
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Each change as {kind instance detail}, in order of kind and name
proc placement_changes {before after} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set changes {}
    foreach name [lsort [dict keys $after]] {
        lassign [dict get $after $name] master x y orient
        if {![dict exists $before $name]} {
            lappend changes [list added $name [format "%s at (%.3f, %.3f)" $master \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
            continue
        }
        lassign [dict get $before $name] old_master old_x old_y old_orient
        if {$master ne $old_master} {
            lappend changes [list resized $name "$old_master -> $master"]
        }
        if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
            lappend changes [list moved $name [format "by (%.3f, %.3f) um" \
                [expr {double($x - $old_x) / $dbu}] [expr {double($y - $old_y) / $dbu}]]]
        }
    }
    foreach name [lsort [dict keys $before]] {
        if {![dict exists $after $name]} {
            lappend changes [list removed $name [lindex [dict get $before $name] 0]]
        }
    }
    set order {added removed resized moved}
    return [lsort -command [list apply {{order a b} {
        expr {[lsearch $order [lindex $a 0]] - [lsearch $order [lindex $b 0]]}
    }} $order] $changes]
}

# Area of the cells in a snapshot, in um2
proc cell_area {snapshot} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach item [dict values $snapshot] {
        set master [$db findMaster [lindex $item 0]]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

# Locks every placed instance that kept its master and place, so that
# legalization moves only new and resized cells. Returns those it locked.
proc lock_unchanged {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master x y orient
        if {[[$inst getMaster] getName] eq $master && [lindex [$inst getLocation] 0] == $x
            && [lindex [$inst getLocation] 1] == $y && [$inst getOrient] eq $orient} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Nets whose pins changed, or that touch a cell that was added, resized or
# moved. Their old wires no longer reach every pin.
proc touched_nets {pins_before changes} {
    set block [ord::get_db_block]
    set names {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend names $name
        }
    }
    foreach change $changes {
        lassign $change kind inst_name
        if {$kind eq "removed"} continue
        foreach iterm [[$block findInst $inst_name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend names [$net getName]
            }
        }
    }
    return [lsort -unique $names]
}

# Signal nets of more than one pin that have no wires
proc unwired_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}

# REPORT
# The repairs that ran, the worst slack of each mode and corner and the limit
# violations before and after, and every change to cells and nets. An empty
# set of figures after stands for a route that was not timed.
proc write_eco_report {file title repairs before after changes rerouted violations {area_change 0}} {
    global eco_scenes
    set out [open $file w]
    puts $out $title
    puts $out ""
    puts $out [format "%-26s %9s %9s" "Worst slack (ps)" before after]
    foreach {scene label} $eco_scenes {
        foreach check {setup hold} {
            set figure [expr {[dict size $after] ? [format %.1f [dict get $after $scene $check]] : "-"}]
            puts $out [format "%-26s %9.1f %9s" "[lindex $label 0] [lindex $label 1] $check" \
                [dict get $before $scene $check] $figure]
        }
    }
    foreach limit {slew capacitance fanout} {
        set figure [expr {[dict size $after] ? [dict get $after $limit] : "-"}]
        puts $out [format "%-26s %9d %9s" "$limit violations" [dict get $before $limit] $figure]
    }
    puts $out ""
    foreach repair $repairs {
        puts $out "repair: $repair"
    }
    if {![llength $changes]} {
        puts $out "no change: the routed database is kept as it is"
    } else {
        puts $out "[llength $changes] cell changes, [llength $rerouted] nets rerouted, $violations router violations"
        puts $out [format "cell area %+.2f um2" $area_change]
        foreach change $changes {
            puts $out [format "%-8s %s %s" {*}$change]
        }
        foreach net $rerouted {
            puts $out [format "%-8s %s" rerouted $net]
        }
    }
    close $out
}

# What the stage leaves failing, with the pins over a limit
proc report_open {figures file} {
    global setup_floor hold_floor
    set open {}
    foreach check {setup hold} floor [list $setup_floor $hold_floor] {
        set worst [worst_of $figures $check]
        if {$worst < $floor} {
            lappend open [format "%s %.1f ps against a floor of %.1f ps" $check $worst $floor]
        }
    }
    if {[limit_violations $figures] > 0} {
        lappend open "[limit_violations $figures] limit violations"
    }
    set out [open $file a]
    puts $out ""
    puts $out "left open: [expr {[llength $open] ? [join $open {, }] : {nothing}}]"
    close $out
    if {[limit_violations $figures] > 0} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    }
}

# HOLD CELLS AHEAD OF A SHARED GATE
# Hold repair pads a register's data pin, and the pad then delays every path
# into the gate that drives the pin, setup paths from the gate's other inputs
# too; setup repair neither moves nor resizes a hold cell. Where a path that
# misses the setup aim ends through such cells, they move ahead of those of
# the gate's inputs whose hold at the fast corner needs them, if the setup
# path enters the gate by another input. On the top of sign-off run 6 the
# reset's bounded path in shift mode (+64.8 ps at SS) passed the HB1xp67
# that reg_addr[2] needs after the register bridge's input mux; the mux's
# other inputs kept 36 ps or more of hold at FF without it.
proc scenes_at {kit} {
    global eco_scenes
    set names {}
    dict for {scene label} $eco_scenes {
        if {[lindex $label 1] eq $kit} {
            lappend names $scene
        }
    }
    return $names
}

# The hold cells in a row ahead of a load pin, each driving the next alone,
# nearest the pin first, and the input pin of the farthest one
proc hold_cells_before {iterm} {
    set cells {}
    while {1} {
        set net [$iterm getNet]
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]] || [$driver isDoNotTouch]
            || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
        lappend cells $driver
        set iterm [$driver findITerm A]
    }
    return [list $cells $iterm]
}

# The arrival at a pin on a path, or an empty string
proc arrival_at {path pin_name} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    return ""
}

# The path of least slack that find_timing_paths gives for its arguments, of
# any path group, or an empty string
proc worst_path {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

# Moves the cells and returns a line for each endpoint that it looked at
proc move_hold_cells {setup_margin hold_margin} {
    set slow [scenes_at SS]
    set fast [scenes_at FF]
    set lines {}
    set seen {}
    foreach path [find_timing_paths -path_delay max -scenes $slow -slack_max $setup_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set end_name [get_full_name $end]
        if {$end_name in $seen || [$end is_top_level_port]} continue
        lappend seen $end_name
        lassign [hold_cells_before [sta::sta_to_db_pin $end]] cells chain_input
        if {![llength $cells]} continue
        set gate_net [$chain_input getNet]
        set gate ""
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || [llength [$gate_net getITerms]] != 2 || [llength [$gate_net getBTerms]]} {
            lappend lines "$end_name: its hold cells follow a net with other loads; kept"
            continue
        }
        set gate_name [$gate getName]
        set cell_names [lmap cell $cells {$cell getName}]
        set first_input [[$chain_input getInst] getName]/[[$chain_input getMTerm] getName]

        # Delay of the cells on the worst hold path, at the fast corner
        set hold_path [worst_path -path_delay min -scenes $fast -to $end]
        set chain_delay [expr {[get_property $hold_path arrival] - [arrival_at $hold_path $first_input]}]

        # The gate's inputs whose setup misses the margin, and those whose hold
        # would fall under its margin without the cells
        set setup_inputs {}
        set needing {}
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} continue
            set input_name $gate_name/[[$iterm getMTerm] getName]
            set late [worst_path -path_delay max -scenes $slow -through [get_pins $input_name] -to $end]
            if {$late ne "" && [get_property $late slack] < $setup_margin} {
                lappend setup_inputs $input_name
            }
            set early [worst_path -path_delay min -scenes $fast -through [get_pins $input_name] -to $end]
            if {$early ne "" && [get_property $early slack] - $chain_delay < $hold_margin} {
                lappend needing $input_name
            }
        }
        set both [lmap input_name $setup_inputs {expr {$input_name in $needing ? $input_name : [continue]}}]
        if {[llength $both]} {
            lappend lines [format "%s: %s hold %s, whose setup misses the margin too; kept" \
                $end_name [join $cell_names {, }] [join $both {, }]]
            continue
        }

        # The same cells, in the same order, ahead of each input that needs them
        set masters [lmap cell $cells {[$cell getMaster] getName}]
        set location [lmap coordinate [$gate getLocation] {
            expr {double($coordinate) / [[ord::get_db_block] getDbUnitsPerMicron]}
        }]
        set setup_before [get_property [worst_path -path_delay max -scenes $slow -to $end] slack]
        remove_buffers [get_cells $cell_names]
        foreach input_name $needing {
            foreach master [lreverse $masters] {
                insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins [get_pins $input_name] \
                    -location $location -buffer_name hold_moved -net_name hold_moved
            }
        }
        set setup_after [get_property [worst_path -path_delay max -scenes $slow -to $end] slack]
        set hold_after [get_property [worst_path -path_delay min -scenes $fast -to $end] slack]
        set where [expr {[llength $needing] ? "moved ahead of [join $needing {, }]" : "taken out"}]
        lappend lines [format "%s: %s after %s (%.1f ps at the fast corner) %s; setup %.1f -> %.1f ps, hold %.1f ps" \
            $end_name [join $cell_names {, }] $gate_name $chain_delay $where $setup_before $setup_after $hold_after]
    }
    return $lines
}

source [file join [file dirname [info script]] end_slacks.tcl]

# TIMING ON THE ROUTED DATABASE
set report $build/reports/7_eco.rpt
file delete $report
source $platform/setRC.tcl
extract_from_def 7_eco_input
read_modes $build/7_eco_input.spef
set before [eco_figures]
set title "ECO of $design on the routed database"

# REPAIRS
# Only what fails on the extracted wires is repaired. A level may set a floor
# above zero (setup_floor, hold_floor, in ps) where its release keeps a
# margin at sign-off. Each repair runs wherever the stage reads under its
# aim, 2 ps past the floor, and aims there, because the new wires are
# estimated until they are routed.
if {![info exists setup_floor]} {
    set setup_floor 0
}
if {![info exists hold_floor]} {
    set hold_floor 0
}
set setup_margin [expr {$setup_floor + 2}]
set hold_margin [expr {$hold_floor + 2}]
set repairs {}
set snapshot [placement_snapshot]
set pins [net_pins]
set unwired [unwired_nets]
set routing [expr {[limit_violations $before] > 0 || [worst_of $before setup] < $setup_margin
    || [worst_of $before hold] < $hold_margin}]
if {$routing} {
    global_route -start_incremental
}

if {[limit_violations $before] > 0} {
    repair_design
    lappend repairs "slew, capacitance and fanout ([limit_violations $before] violations)"
}

# Hold goes first, because setup repair takes its own changes back while
# hold misses are open. Setup repair can then cost hold a little.
set worst [worst_of [eco_figures] hold]
if {$worst < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
    lappend repairs [format "hold (worst %.1f ps)" $worst]
}

# Setup repair takes out no buffer, so that every port that switches keeps
# its own. Hold cells on the failing paths move first.
set worst [worst_of [eco_figures] setup]
set hold_cell_moves {}
if {$worst < $setup_margin} {
    set hold_cell_moves [move_hold_cells $setup_margin $hold_margin]
    foreach line $hold_cell_moves {
        lappend repairs "hold cells: $line"
    }
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    lappend repairs [format "setup (worst %.1f ps)" $worst]
}

set worst [worst_of [eco_figures] hold]
if {$worst < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
    lappend repairs [format "hold after setup repair (worst %.1f ps)" $worst]
}

# A hold cell can come out too weak for its net: one in front of the address
# pins of two A macros read 342 ps of slew against the 320 ps limit.
set violations [limit_violations [eco_figures]]
if {$violations > 0} {
    repair_design
    lappend repairs "slew, capacitance and fanout after the timing repairs ($violations violations)"
}

# LEGALIZATION
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set changes [placement_changes $snapshot [placement_snapshot]]
if {[llength $changes]} {
    set locked [lock_unchanged $snapshot]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set changes [placement_changes $snapshot [placement_snapshot]]
}

# NO CHANGE
# The routed database is copied as it is, so that the stages after this one
# see the same input.
if {![llength $changes]} {
    if {$routing} {
        global_route -end_incremental
    }
    file copy -force $build/7_route.odb $build/7_eco.odb
    file mtime $build/7_eco.odb [clock seconds]
    write_eco_report $report $title $repairs $before $before {} {} 0
    report_open $before $report
    write_end_slacks $build/reports/7_eco_ends.tsv $eco_scenes
    exit
}

# INCREMENTAL ROUTE
# Every net that the changes touch loses its wires and is routed anew, as do
# those whose wires the repairs took away.
set block [ord::get_db_block]
foreach name [touched_nets $pins $changes] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set rerouted {}
foreach name [lsort [unwired_nets]] {
    if {$name ni $unwired} {
        lappend rerouted $name
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -end_incremental
detailed_route -output_drc $build/reports/7_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 -verbose 1 {*}$route_options
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    write_eco_report $report $title $repairs $before {} $changes $rerouted $violations
    error "the ECO route left $violations violations, listed in $build/reports/7_eco_drc.rpt"
}
check_antennas -report_file $build/reports/7_eco_antennas.rpt

# RESULT
extract_from_def 7_eco
set area_change [expr {[cell_area [placement_snapshot]] - [cell_area $snapshot]}]
set after [eco_figures]
write_eco_report $report $title $repairs $before $after $changes $rerouted $violations $area_change
report_open $after $report
write_end_slacks $build/reports/7_eco_ends.tsv $eco_scenes
write_db $build/7_eco.odb
