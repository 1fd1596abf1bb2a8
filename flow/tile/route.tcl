source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
source $platform/setRC.tcl

# GLOBAL ROUTE
# The clock keeps to M4 to M6, the layers that the tree was sized for. A
# route that ends with overflow stops the flow here.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -verbose

# REPAIR ON GLOBAL ROUTES
# The worst ends here are the B feedthroughs, one SLVT buffer from b_in to
# b_out, which no repair of the data path can speed up and which this timer
# reads 14 to 24 ps below sign-off. Setup repair leaves out its closing of
# near misses, which would otherwise take them for a miss of a few tenths of
# a percent of the period and buy a picosecond there with hundreds of
# buffers and resized cells across the tile.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp

# Hold is repaired to 13 ps, the leakage recovery's 12 ps margin and about a
# picosecond that these wires read above the extracted ones on the B inputs
# to the operand registers. At 8 ps those paths came out near 10 ps at
# sign-off, and no later stage repairs a hold slack that is positive.
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_stage_report 7_global_route

# ANTENNAS
# The platform's technology LEF states no antenna rules and the library has no
# diode, so there is nothing to repair. The check stays, for a changed LEF.
check_antennas -report_file $build/reports/7_antennas.rpt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/7_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/7_antennas_routed.rpt
write_db $build/7_route.odb

# TIMING ON EXTRACTED WIRES
extract_routed_parasitics $build/7_route.spef
write_stage_report 7_route
