source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
source $platform/setRC.tcl
tool_settings route

# GLOBAL ROUTE
# The clock keeps to M4 to M7, the layers that the tree was sized for. M7 keeps
# all its tracks, because over the stack the fill bus takes its planned share
# of them and the rest is all that the top has there. A route that ends with
# overflow stops the flow here.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-M6 0.2
set_global_routing_layer_adjustment $max_routing_layer 0
global_route -verbose -congestion_report_file $build/reports/7_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
# Hold repair's delay cells are weak, and one far from its load breaks the
# slew limit, so the limits are repaired once more.
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_stage_report 7_global_route

# ANTENNAS
# The platform's technology LEF states no antenna rules, so there is nothing
# to repair. The check stays, for a changed LEF.
check_antennas -report_file $build/reports/7_antennas.rpt

# DETAILED ROUTE
# The tool settings may add options of the router's own, such as nets that it
# routes first.
set fill_nets {}
foreach pin [get_pins fill_repeater_*/*] {
    lappend fill_nets [get_full_name [get_nets -of_objects $pin]]
}
set route_options {}
tool_settings detailed_route
detailed_route -output_drc $build/reports/7_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 -verbose 1 {*}$route_options
check_antennas -report_file $build/reports/7_antennas_routed.rpt
write_db $build/7_route.odb

# TIMING ON EXTRACTED WIRES
extract_routed_parasitics $build/7_route.spef
write_stage_report 7_route
