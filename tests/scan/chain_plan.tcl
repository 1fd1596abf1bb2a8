if {$argc != 3 && $argc != 5} {
    error "usage: chain_plan.tcl OUTPUT_FOLDER TILE_REPORT TILE_NETLIST ?TOP_REPORT TOP_NETLIST?"
}
lassign $argv folder tile_report tile_netlist top_report top_netlist
set tiles 8

proc read_report {path} {
    set chains [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain\s+(\d+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)} $line -> index length first last]} {
            dict set chains $index [list $length [string map {\\ {}} $first] [string map {\\ {}} $last]]
        }
    }
    close $file
    if {[dict size $chains] == 0} {
        error "$path lists no chains"
    }
    return $chains
}

# Every scan flop but the unused spares must be on a chain, or shifting would
# never reach it. A spare flop is in use once its clock leaves its tie.
proc check_count {report chains netlist} {
    set total 0
    dict for {chain entry} $chains {
        incr total [lindex $entry 0]
    }
    set file [open $netlist]
    set text [read $file]
    close $file
    set flops [regexp -all -line {^\s*SDF[HL]x\d+_ASAP7_75t_\w+ (?!spare_)} $text]
    foreach {match cluster clock} [regexp -all -inline {SDF[HL]x\d+_ASAP7_75t_\w+ (spare_\d+)_flop \((?:[^;]*?)\.CLK\(([^)]+)\)} $text] {
        if {$clock ne "${cluster}_low"} {
            incr flops
        }
    }
    if {$flops != $total} {
        error "the chains of $report hold $total flops, and $netlist has $flops scan flops"
    }
}

# A report's instance name as a Verilog path below the bench's dut
proc flop_path {prefix name} {
    return "dut.${prefix}\\$name .QN"
}

proc check_line {chain position path name} {
    return "always @(negedge g_chain\[$chain\].u_check.clock) g_chain\[$chain\].u_check.check_flop($position, $path, \"$name\");"
}

set tile [read_report $tile_report]
check_count $tile_report $tile $tile_netlist
set lengths [dict create]
set checks {}

# TILE ALONE
if {$top_report eq ""} {
    dict for {chain entry} $tile {
        lassign $entry length first last
        dict set lengths $chain $length
        lappend checks [check_line $chain 1 [flop_path "" $first] $first]
        lappend checks [check_line $chain $length [flop_path "" $last] $last]
    }
}

# TOP WITH ITS TILES
# Each tile chain runs from the top's scan_in port of its number through
# u_tile_0 to u_tile_7 to the scan_out port of the same number, with no top
# flop on the way. The top's own chains take the other numbers.
if {$top_report ne ""} {
    set top [read_report $top_report]
    check_count $top_report $top $top_netlist
    dict for {chain entry} $tile {
        if {[dict exists $top $chain]} {
            error "$top_report puts top flops on chain $chain, which runs through the stack"
        }
        lassign $entry tile_length tile_first tile_last
        for {set index 0} {$index < $tiles} {incr index} {
            set start [expr {$index * $tile_length}]
            lappend checks [check_line $chain [expr {$start + 1}] [flop_path "u_tile_$index." $tile_first] \
                "u_tile_$index.$tile_first"]
            lappend checks [check_line $chain [expr {$start + $tile_length}] [flop_path "u_tile_$index." $tile_last] \
                "u_tile_$index.$tile_last"]
        }
        dict set lengths $chain [expr {$tiles * $tile_length}]
    }
    dict for {chain entry} $top {
        lassign $entry length first last
        lappend checks [check_line $chain 1 [flop_path "" $first] $first]
        lappend checks [check_line $chain $length [flop_path "" $last] $last]
        dict set lengths $chain $length
    }
}

# LENGTHS AND FLOP CHECKS
file mkdir $folder
set file [open [file join $folder chains.args] w]
foreach chain [lsort -integer [dict keys $lengths]] {
    puts $file "+chain_${chain}_length=[dict get $lengths $chain]"
}
close $file

set file [open [file join $folder scan_flops.svh] w]
puts $file [join $checks \n]
close $file

dict for {chain length} $lengths {
    puts "chain $chain  $length flops"
}
