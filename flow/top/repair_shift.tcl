source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $build/6_1_tree.odb
set ::clock_tree_built 1
read_sdc $sdc(shift)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
tool_settings cts
estimate_parasitics -placement

# SHIFT MODE REPAIR
# With test_mode high the reset pins reach the logic of both domains through
# the bypasses and are timed against the clocks, which functional mode never
# does. Their paths are repaired here, on the tree and repairs of functional
# mode.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_report 6_cts_shift
write_db $build/6_cts.odb
