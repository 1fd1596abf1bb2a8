source [file join [file dirname [info script]] settings.tcl]

# SWAP
# Every flop is swapped for its scan twin, as in the tile, and 3_scan.odb is
# written.
source [file join [file dirname [info script]] .. scan_swap.tcl]

# SYNCHRONIZERS
# The synchronizer stages go back to their plain flops, so that they stay out
# of the chains and a chain can never end on a first stage.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set stage 0
    foreach pattern $synchronizer_stages {
        set stage [expr {$stage || [string match $pattern $name]}]
    }
    if {!$stage} continue
    if {![regexp {^SDFHx([123])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix]} {
        error "synchronizer stage $name is a [[$inst getMaster] getName], which has no plain flop here"
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {D CLK QN} && [$iterm getNet] ne "NULL"} {
            lappend pins $pin [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx${size}_$suffix] $name]
    foreach {pin net} $pins {
        [$plain findITerm $pin] connect $net
    }
    incr restored
}

set report [open $build/reports/3_scan.rpt a]
puts $report "synchronizer stages kept  $restored"
close $report

write_db $build/3_scan.odb
