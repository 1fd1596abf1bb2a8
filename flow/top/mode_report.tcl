source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set mode $::env(MODE)

read_db $build/8_final.odb
set ::clock_tree_built 1
read_sdc $sdc($mode)
set_propagated_clock [all_clocks]
read_spef $build/8_final.spef

# TIMING OF ONE MODE
# Both corners, on the extracted wires of the final layout.
write_stage_report 8_final_$mode
set reports $build/reports/8_final_$mode

# The B broadcast ends at the last tile of the stack, through the other seven.
report_checks -path_delay max -corner slow -to [get_pins {u_tile_7/b_in[*]}] -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $reports.broadcast.rpt

# The two runs of every fill bit, before and after its repeater, at the slow
# corner, where slews are longest.
file delete $reports.fill.rpt
foreach net [get_nets -of_objects [get_pins fill_repeater_*/*]] {
    report_check_types -max_slew -max_capacitance -corner slow -net $net -verbose -digits 1 >> $reports.fill.rpt
}
