source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# TECHNOLOGY
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# NETLISTS
# Both levels' placed netlists, each tile a module of the top instead of the
# cell of its timing view, with the placement estimates of both levels.
read_verilog $::env(TILE_NETLIST)
read_verilog $build/5_place.v
link_design $design -hier
read_sdc $sdc(func)
read_spef $build/5_place.spef
for {set index 0} {$index < $tile_count} {incr index} {
    read_spef -path u_tile_$index $::env(TILE_SPEF)
}
set reports $build/reports/5_place_flat

# TIMING
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.max.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports.min.rpt
report_checks -path_delay max -through [get_pins {u_tile_7/b_in[*]}] -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $reports.broadcast.rpt
set broadcast_path [lindex [find_timing_paths -path_delay max -through [get_pins {u_tile_7/b_in[*]}]] 0]

set summary [open $reports.rpt w]
puts $summary [format "worst setup slack         %.1f ps" [worst_slack -max]]
puts $summary [format "total negative slack      %.1f ps" [total_negative_slack -max]]
puts $summary [format "B broadcast to u_tile_7   %.1f ps slack, ending at %s" \
    [get_property $broadcast_path slack] [get_full_name [get_property $broadcast_path endpoint]]]
puts $summary [format "worst hold slack          %.1f ps (ideal clocks)" [worst_slack -min]]
close $summary
