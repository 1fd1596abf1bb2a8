source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)
read_lef $::env(LEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set track [[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitch]
set results {}
set failures 0

# PIN SHAPES
# {name {layer x_center y_min y_max}} of each port, in database units, from
# the routed design and from the abstract. The abstract's origin is the die's.
set design_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set design_pins [$bterm getName] \
                [list [[$box getTechLayer] getName] [$box xCenter] [$box yMin] [$box yMax]]
        }
    }
}
set abstract_pins {}
set tile [[ord::get_db] findMaster $design]
foreach mterm [$tile getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set abstract_pins [$mterm getName] \
                [list [[$box getTechLayer] getName] [$box xCenter] [$box yMin] [$box yMax]]
        }
    }
}

# NORTH AND SOUTH PAIRS
# Each b_out and scan_out stands within one track of its b_in or scan_in, on
# the vertical pin layer, with the input on the north edge and the output on
# the south edge.
proc check_pairs {source pins height} {
    global columns track pin_layer_vertical dbu results failures
    set pairs {}
    for {set index 0} {$index < 4 * $columns * 8} {incr index} {
        lappend pairs b_in\[$index\] b_out\[$index\]
    }
    for {set chain 0} {$chain < 4} {incr chain} {
        lappend pairs scan_in\[$chain\] scan_out\[$chain\]
    }
    set faults {}
    set worst 0
    foreach {north south} $pairs {
        if {![dict exists $pins $north] || ![dict exists $pins $south]} {
            lappend faults "$north or $south has no pin"
            continue
        }
        lassign [dict get $pins $north] north_layer north_x north_low north_high
        lassign [dict get $pins $south] south_layer south_x south_low south_high
        set apart [expr {abs($north_x - $south_x)}]
        set worst [expr {max($worst, $apart)}]
        if {$apart > $track} {
            lappend faults [format "%s and %s %.3f um apart" $north $south [expr {double($apart) / $dbu}]]
        }
        if {$north_layer ne $pin_layer_vertical || $south_layer ne $pin_layer_vertical} {
            lappend faults "$north on $north_layer, $south on $south_layer"
        }
        if {$north_high != $height || $south_low != 0} {
            lappend faults "$north or $south is off its edge"
        }
    }
    set pass [expr {![llength $faults]}]
    lappend results [format "%-5s %-9s %d pairs within one %s track (%.3f um), widest %.3f um apart" \
        [expr {$pass ? "PASS" : "FAIL"}] $source [expr {[llength $pairs] / 2}] $pin_layer_vertical \
        [expr {double($track) / $dbu}] [expr {double($worst) / $dbu}]]
    foreach fault [lrange $faults 0 9] {
        lappend results "      $fault"
    }
    if {!$pass} {
        incr failures
    }
}

check_pairs "DEF" $design_pins [[$block getDieArea] yMax]
check_pairs "LEF" $abstract_pins [$tile getHeight]

# OUTPUT PORT NETS
# Each output's net holds its driver and the port alone, so that the wire
# outside the tile loads no path inside it.
set shared {}
set outputs 0
set alone 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    incr outputs
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        lappend shared "[$bterm getName] has no net"
        continue
    }
    set drivers 0
    set faults [llength $shared]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            lappend shared "[$bterm getName] also loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$drivers != 1 || [llength [$net getBTerms]] != 1} {
        lappend shared "[$bterm getName] has $drivers drivers and [llength [$net getBTerms]] ports on its net"
    }
    if {[llength $shared] == $faults} {
        incr alone
    }
}
lappend results [format "%-5s %d of %d output nets drive their port alone" \
    [expr {[llength $shared] ? "FAIL" : "PASS"}] $alone $outputs]
foreach fault [lrange $shared 0 9] {
    lappend results "      $fault"
}
if {[llength $shared]} {
    incr failures
}

# REPORT
set report [open $::env(REPORT) w]
puts $report [join $results \n]
close $report
puts [join $results \n]
if {$failures} {
    error "$failures pin checks failed"
}
