source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

read_db $build/4_pdn.odb
source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
set dbu [$block getDbUnitsPerMicron]

# PLACES
# Each group of four columns has its pipeline flags and its three clock gates
# near its middle, where they reach the four slices' register stacks. The
# clusters of a group stand beside that line, one in each gap between the
# register bands: north of the operand band, in the multiplier rows, between
# the product band and the next, and south of the accumulators.
# Bands whose rows touch count as one.
set row_count [llength $rows_north_first]
foreach {register low high share band first} $slice_plan {
    set last [expr {$band_first_row($band) + $first + $high - $low}]
    if {![info exists band_last($band)] || $last > $band_last($band)} {
        set band_last($band) $last
    }
}
set spans {}
foreach band [lsort -command {apply {{a b} {expr {$::band_first_row($a) - $::band_first_row($b)}}}} \
        [array names band_last]] {
    set first $band_first_row($band)
    if {[llength $spans] && $first <= [lindex $spans end 1] + 1} {
        lset spans end 1 [expr {max([lindex $spans end 1], $band_last($band))}]
    } else {
        lappend spans [list $first $band_last($band)]
    }
}
set gaps {}
set next 0
foreach span $spans {
    lappend gaps [list $next [expr {[lindex $span 0] - 1}]]
    set next [expr {[lindex $span 1] + 1}]
}
lappend gaps [list $next [expr {$row_count - 1}]]

proc gap_middle {gap} {
    global rows_north_first dbu
    lassign $gap first last
    set north [[lindex $rows_north_first $first] getBBox]
    set south [[lindex $rows_north_first $last] getBBox]
    expr {double([$north yMax] + [$south yMin]) / (2 * $dbu)}
}

set groups [expr {$columns / 4}]
set clusters {}
for {set group 0} {$group < $groups} {incr group} {
    set x [expr {double([slice_x [expr {4 * $group + 2}] 0]) / $dbu + $spare_offset}]
    foreach gap $gaps {
        lassign $gap first last
        if {$last - $first < 1} {
            error "a gap between the register bands has [expr {$last - $first + 1}] rows, too few for a cluster"
        }
        set name [format spare_%02d [llength $clusters]]
        lappend clusters [list $name $x [gap_middle $gap]]
    }
}
foreach cluster $clusters {
    spare_cluster {*}$cluster
}

# SUPPLIES
global_connect

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP" && [lsearch -exact $spare_placed $inst] < 0} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set area [spare_area $spare_placed]
set report [open $build/reports/4_spares.rpt w]
puts $report [format "spare clusters          %d of %d cells, %.2f um2 each" \
    [llength $clusters] [expr {[llength $spare_mix] / 2}] [expr {$area / [llength $clusters]}]]
puts $report [format "spare cells             %d, %.2f um2, %.2f %% of the scan netlist's %.1f um2" \
    [llength $spare_placed] $area [expr {100.0 * $area / $cell_area}] $cell_area]
foreach cluster $clusters {
    lassign $cluster name x y
    puts $report [format "%-23s at %.2f, %.2f um" $name $x $y]
}
close $report
spare_map $build/reports/4_spares.map $spare_placed

write_db $build/4_spares.odb
