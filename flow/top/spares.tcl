source [file join [file dirname [info script]] common.tcl]

read_db $build/4_pdn.odb
source [file join [file dirname [info script]] .. spares.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# LOGIC BANDS
# Each band's region and the area of the units in it, which take their bands
# again after the scan swap. The south strip gives its rows next to the stack
# to the fill drivers.
set total_area 0.0
foreach band $spare_bands {
    fill_band $band
    set region [$block findRegion $band]
    if {$region eq "NULL"} {
        error "no region $band"
    }
    set box [lindex [$region getBoundaries] 0]
    set box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    if {$band eq "south"} {
        set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
        lset box 3 [expr {[lindex $box 3] - $fill_driver_rows * $row_height}]
    }
    set band_box($band) $box
    set band_area($band) [spare_area [[$block findGroup $band] getInsts]]
    set total_area [expr {$total_area + $band_area($band)}]
}

# SHARES
# Clusters go to the bands by their area, largest remainder first.
set given 0
set remainders {}
foreach band $spare_bands {
    set exact [expr {$spare_clusters * $band_area($band) / $total_area}]
    set count($band) [expr {int($exact)}]
    incr given $count($band)
    lappend remainders [list $band [expr {$exact - $count($band)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_clusters - $given - 1}]] {
    incr count([lindex $entry 0])
}

# CLUSTERS
set clusters {}
foreach band $spare_bands {
    foreach place [spare_spread $band_box($band) $count($band)] {
        set name [format spare_%02d [llength $clusters]]
        spare_cluster $name {*}$place
        lappend clusters [concat $name $band $place]
    }
}

# REVISION CELLS
# The eight tie pairs of the ID register's revision field stand side by side
# in one row beside the register port, bit 7 to bit 0 from west to east, each
# tie-high cell west of its tie-low twin. A revision bit then flips by a short
# change of its net on M1 and M2. The unused cell of each pair is left open.
set pairs [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.g_revision\\?\[(\d+)\\?\]\.u_bit\.u_tie_(high|low)$} [$inst getName] -> bit kind]} {
        dict set pairs $bit $kind $inst
    }
}
if {[dict size $pairs] != 8} {
    error "found [dict size $pairs] revision bits, not 8"
}
set pin_y {}
foreach bterm [$block getBTerms] {
    if {[string match reg_* [$bterm getName]]} {
        lappend pin_y [[lindex [$bterm getBPins] 0] getBBox]
    }
}
set pin_y [expr {[tcl::mathop::+ {*}[lmap box $pin_y {$box yCenter}]] / [llength $pin_y]}]
set core [$block getCoreArea]
set row [spare_row [expr {[$core xMin] + round($revision_inset * $dbu)}] $pin_y]
set cursor [expr {[$core xMin] + round($revision_inset * $dbu)}]
set revision_cells {}
for {set bit 7} {$bit >= 0} {incr bit -1} {
    foreach kind {high low} {
        if {![dict exists $pairs $bit $kind]} {
            error "revision bit $bit has no tie-$kind cell"
        }
        set inst [dict get $pairs $bit $kind]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                $net setDoNotTouch 1
            } else {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        set cursor [spare_put $inst $row $cursor]
        lappend revision_cells $inst
    }
}

# SUPPLIES
global_connect

# REPORT
set spare_cells {}
foreach inst $spare_placed {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_cells $inst
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP" && [lsearch -exact $spare_cells $inst] < 0} {
        set cell_area [expr {$cell_area + [spare_area [list $inst]]}]
    }
}
set area [spare_area $spare_cells]
set report [open $build/reports/4_spares.rpt w]
puts $report [format "spare clusters          %d of %d cells, %.2f um2 each" \
    [llength $clusters] [expr {[llength $spare_mix] / 2}] [expr {$area / [llength $clusters]}]]
puts $report [format "spare cells             %d, %.2f um2, %.2f %% of the scan netlist's %.1f um2" \
    [llength $spare_cells] $area [expr {100.0 * $area / $cell_area}] $cell_area]
foreach band $spare_bands {
    puts $report [format "%-23s %d clusters for %.1f um2 of units" $band $count($band) $band_area($band)]
}
foreach cluster $clusters {
    lassign $cluster name band x y
    puts $report [format "%-23s %-7s at %.2f, %.2f um" $name $band $x $y]
}
lassign [[lindex $revision_cells 0] getLocation] x y
puts $report [format "revision cells          %d in row %s from %.3f, %.3f um" \
    [llength $revision_cells] [$row getName] [microns $x] [microns $y]]
close $report
spare_map $build/reports/4_spares.map $spare_placed

write_db $build/4_spares.odb
