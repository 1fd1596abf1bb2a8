source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

read_db $build/4_spares.odb
read_sdc $sdc(func)
source $platform/setRC.tcl

# REGISTER SLICES
# Each column's registers are set down on the sites of the slice plan.
source [file join [file dirname [info script]] slices.tcl]

set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_column\\\[(\d+)\\\]\.u_column\.(\w+)\\\[(\d+)\\\]} [$inst getName] -> column register bit]} {
        dict set registers $column $register $bit $inst
    }
}

# Taps are already fixed in the rows, so a register that would cover one
# moves to the nearest free sites.
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set slice_registers {}
for {set column 0} {$column < $columns} {incr column} {
    foreach {register low high share band first} $slice_plan {
        if {[lsearch -exact $pair_registers $register] >= 0 && $column / 2 < $shared_pairs} {
            if {$column % 2 == 1} continue
            set share $pair_share($register)
        }
        for {set bit $low} {$bit <= $high} {incr bit} {
            if {![dict exists $registers $column $register $bit]} {
                error "no register g_column\[$column\].u_column.$register\[$bit\] in the netlist"
            }
            set inst [dict get $registers $column $register $bit]
            set row [band_row $band [expr {$first + $bit - $low}]]
            lassign [$row getOrigin] row_x row_y
            set width [[$inst getMaster] getWidth]
            set site [expr {round(double([slice_x $column $share] - $width / 2 - $row_x) / $site_width)}]
            set row_taken [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
            foreach step $site_steps {
                set x [expr {$row_x + ($site + $step) * $site_width}]
                set free 1
                foreach span $row_taken {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                        set free 0
                    }
                }
                if {$free} break
            }
            if {!$free} {
                error "no free sites for [$inst getName] near its slice position"
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus LOCKED
            dict lappend taken $row_y [list $x [expr {$x + $width}]]
            lappend slice_registers $inst
        }
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Later repairs may not resize the slice registers, which would push them off
# their sites. This follows the stitching, which connects their scan pins.
foreach inst $slice_registers {
    $inst setDoNotTouch 1
}

# REPAIR
# scan_en is held by case analysis in every mode, and repair leaves such a net
# with all its loads. The case is lifted here, so the enable gets a buffer tree.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v
