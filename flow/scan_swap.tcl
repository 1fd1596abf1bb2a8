source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_twin.tcl]

read_db $build/2_floorplan.odb

# SWAP
# A scan flop has two pins more than its flop, so each flop is rebuilt under
# its own name with the same connections. SE and SI stay open until the
# chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    incr swapped
}

# Every register must now be a scan flop. Clock gates hold no state of
# their own and stay as they are.
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    error "no scan twin for [llength $left] registers: [lrange $left 0 9]"
}

set report [open $build/reports/3_scan.rpt w]
puts $report "flops swapped for scan flops  $swapped"
close $report

write_db $build/3_scan.odb
