source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)
source [file join [file dirname [info script]] slices.tcl]

# SCRIPTED SITES
# The sites are worked out again as the placement script does, from the
# slice plan, the column slices, the register bands and the taps, which were
# the only fixed cells when the registers were set down.
set dbu [$block getDbUnitsPerMicron]
set registers [dict create]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_column\\\[(\d+)\\\]\.u_column\.(\w+)\\\[(\d+)\\\]} [$inst getName] -> column register bit]} {
        dict set registers $column $register $bit $inst
    }
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set checked 0
set faults {}
for {set column 0} {$column < $columns} {incr column} {
    foreach {register low high share band first} $slice_plan {
        if {[lsearch -exact $pair_registers $register] >= 0 && $column / 2 < $shared_pairs} {
            if {$column % 2 == 1} continue
            set share $pair_share($register)
        }
        for {set bit $low} {$bit <= $high} {incr bit} {
            set name "g_column\[$column\].u_column.$register\[$bit\]"
            if {![dict exists $registers $column $register $bit]} {
                lappend faults "$name is missing"
                continue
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
            dict lappend taken $row_y [list $x [expr {$x + $width}]]
            incr checked

            lassign [$inst getLocation] inst_x inst_y
            if {$inst_x != $x || $inst_y != $row_y} {
                lappend faults [format "%s at %.3f %.3f um, scripted %.3f %.3f um" $name \
                    [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] \
                    [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]]
            } elseif {[$inst getOrient] ne [$row getOrient] || ![$inst isFixed]} {
                lappend faults "$name is [$inst getOrient] and [$inst getPlacementStatus]"
            }
        }
    }
}

# REPORT
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set report [open $::env(REPORT) w]
puts $report [format "%-5s slice registers on their scripted sites  %d of %d" $verdict \
    [expr {$checked - [llength $faults]}] $checked]
foreach fault [lrange $faults 0 19] {
    puts $report "      $fault"
}
close $report
if {[llength $faults]} {
    error "[llength $faults] slice registers are off their scripted sites, first: [lindex $faults 0]"
}
