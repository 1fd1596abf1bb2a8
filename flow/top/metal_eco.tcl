source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

# The frozen top's final database, fill cells included. Every cell stays where
# it is, and only wires and vias change.
set base $::env(BASE)
read_db $base/8_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SNAPSHOT
proc cell_snapshot {} {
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

set cells_before [cell_snapshot]
set pins_before [net_pins]

# PATCH
# A patch line names an instance and pin as the netlist prints them, with
# brackets unescaped. Only nets named eco_* may be made, so that a misspelt
# net of the frozen netlist stops the stage.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc patch_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin_name"
    }
    return $iterm
}

# Spare and revision cells and their tie nets are dont-touch, which bars
# rewiring too. The mark is lifted for the one change and set again.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marked {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $marked {
        $object setDoNotTouch 1
    }
}

proc connect {inst_name pin_name net_name} {
    global patch_lines
    set block [ord::get_db_block]
    set iterm [patch_pin $inst_name $pin_name]
    set net [$block findNet [db_name $net_name]]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "patch: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    rewire $iterm $net
    incr patch_lines
}

proc disconnect {inst_name pin_name} {
    global patch_lines
    rewire [patch_pin $inst_name $pin_name] NULL
    incr patch_lines
}

global_route -start_incremental
set patch_lines 0
source $::env(PATCH)

# The patch may only rewire. A cell that was added, removed or changed stops
# the stage here.
set cells_after [cell_snapshot]
if {$cells_after ne $cells_before} {
    set changed {}
    foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
        if {![dict exists $cells_before $name] || ![dict exists $cells_after $name]
            || [dict get $cells_before $name] ne [dict get $cells_after $name]} {
            lappend changed $name
        }
    }
    error "the patch changed cells: [lrange $changed 0 9]"
}

# INCREMENTAL ROUTE
# Every net whose pins changed loses its wires and is routed anew, the tie
# nets that gave up spare inputs too, since their old wires still reach them.
set pins_after [net_pins]
set rerouted {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend rerouted $name
    }
}
foreach name [dict keys $pins_before] {
    if {![dict exists $pins_after $name]} {
        error "the patch removed net $name"
    }
}
foreach name $rerouted {
    set wire [[$block findNet [db_name $name]] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Settings of the routing stage, so that the new wires follow the same rules
set fill_nets {}
foreach pin [get_pins fill_repeater_*/*] {
    lappend fill_nets [get_full_name [get_nets -of_objects $pin]]
}
set route_options {}
tool_settings detailed_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M6 0.2
set_global_routing_layer_adjustment $max_routing_layer 0
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 -verbose 1 {*}$route_options
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    error "the ECO route left $violations violations, listed in $build/reports/eco_drc.rpt"
}
check_antennas -report_file $build/reports/eco_antennas.rpt

# REPORT
# Every rewired pin and rerouted net, and the count of cells added, removed,
# resized and moved, which must all be zero.
set cells_added 0
set cells_removed 0
set cells_resized 0
set cells_moved 0
dict for {name entry} [cell_snapshot] {
    if {![dict exists $cells_before $name]} {
        incr cells_added
        continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $entry 0] ne [lindex $old 0]} {
        incr cells_resized
    }
    if {[lrange $entry 1 end] ne [lrange $old 1 end]} {
        incr cells_moved
    }
}
set cells_removed [expr {[dict size $cells_before] - ([dict size [cell_snapshot]] - $cells_added)}]

set out [open $build/reports/eco.rpt w]
puts $out "Metal ECO of mxu_top on [file normalize $base/8_final.odb]"
puts $out "patch [file tail $::env(PATCH)]: $patch_lines lines"
puts $out "cells added $cells_added, removed $cells_removed, resized $cells_resized, moved $cells_moved"
puts $out "nets rerouted [llength $rerouted], router violations $violations"
puts $out ""
foreach name [lsort $rerouted] {
    set old [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
    set new [dict get $pins_after $name]
    set gained {}
    set lost {}
    foreach pin $new {
        if {$pin ni $old} {
            lappend gained $pin
        }
    }
    foreach pin $old {
        if {$pin ni $new} {
            lappend lost $pin
        }
    }
    puts $out "rerouted $name  gained {$gained}  lost {$lost}"
}
close $out
if {$cells_added || $cells_removed || $cells_resized || $cells_moved} {
    error "the ECO changed cells, see $build/reports/eco.rpt"
}

# SCAN CHAINS
# Each chain of the frozen top is traced anew from its scan_in port, through
# the buffers of the shift path, to its scan_out port, so that the report
# counts the spare flops that joined it.
proc next_scan_stop {net port_name} {
    set frontier [list $net]
    for {set depth 0} {$depth < 100 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port_name} {
                    return [list port $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    error "scan trace: no flop or $port_name after net [$net getName]"
}

set chains {}
set file [open $base/reports/scan_chains.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^chain\s+(\d+)\s} $line -> index]} {
        lappend chains $index
    }
}
close $file
set out [open $build/reports/scan_chains.rpt w]
foreach index $chains {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set flops {}
    while {1} {
        lassign [next_scan_stop $net scan_out\[$index\]] kind object
        if {$kind eq "port"} break
        if {[llength $flops] > 10000} {
            error "scan trace: chain $index does not end"
        }
        lappend flops [$object getName]
        set net [[$object findITerm QN] getNet]
    }
    set spares [llength [lsearch -all $flops spare_*]]
    puts $out "chain $index  [format %5d [llength $flops]] flops  first [lindex $flops 0]  last [lindex $flops end]  spares $spares"
}
close $out

# FINAL DATABASE, DEF AND NETLIST
# Written under the names of a final stage, so that the views, pictures and
# checks of the top run on this folder as they do on the frozen one.
write_db $build/8_final.odb
write_def $build/8_final.def
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/8_final.v

# PARASITICS AND CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
extract_routed_parasitics $build/8_final.spef
write_stage_report 8_final
write_sdc $build/8_final.sdc
