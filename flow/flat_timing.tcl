set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session, so that no other corner's delays mix in. The files
# are named by release, since the fast RVT corner ships two of the SIMPLE cells.
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach {group release} {
        INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib
    } {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib

# NETLISTS AND PARASITICS
# The tiles are modules of the top here, not cells of their timing views, so
# every path through and inside them is timed on their own parasitics.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mxu_top -hier
read_spef -corner $corner $::env(TOP_SPEF)
for {set index 0} {$index < 8} {incr index} {
    read_spef -corner $corner -path u_tile_$index $::env(TILE_SPEF)
}

# CONSTRAINTS
# The trees are built, so the port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_$mode)
set_propagated_clock [all_clocks]

# TIMER SETTINGS
# The timer reads the stack by the rules that sign-off reads each level by.
source tools/flat_timing.tcl

# REPORTS
report_checks -path_delay max -group_path_count 10 -digits 1 > $report.max
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.min

set setup [worst_slack -max]
set hold [worst_slack -min]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
set line [format "%s  flat timing %s %s  setup %.1f ps  hold %.1f ps  TNS %.1f ps" \
    $verdict $mode $corner $setup $hold [total_negative_slack -max]]
set summary [open $report w]
puts $summary $line
close $summary
puts $line
if {$verdict ne "PASS"} {
    puts "flat timing misses in $mode at $corner"
    exit 1
}
