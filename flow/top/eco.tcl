source [file join [file dirname [info script]] corners.tcl]

read_db $build/7_route.odb
set level [file dirname [info script]]

# ROUTING SETTINGS
# Those of the routing stage, for the nets that the ECO routes anew. The tool
# settings may add options of the router's own, such as nets that it routes
# first, here the fill runs, which are not routed anew.
set clock_layers M4-$max_routing_layer
set layer_adjustments [list $min_routing_layer-M6 0.2 $max_routing_layer 0]
set fill_nets {}
foreach pin [get_pins fill_repeater_*/*] {
    lappend fill_nets [get_full_name [get_nets -of_objects $pin]]
}
set route_options {}
tool_settings detailed_route

# FLOORS
# Release 1.3 keeps hold at FF at +12.6 ps and setup in shift mode at
# +65.6 ps at sign-off. Each repair runs below its aim, the floor plus 2 ps.
# In sign-off runs 7 and 8 this stage read cell ends at most 2.1 ps of hold
# at FF and 0.9 ps of setup at SS above sign-off (setup on ends under 8 ns
# of slack), so the aims of 16 and 67 ps leave sign-off at least 13.9 and
# 66.1 ps.
set hold_floor 14
set setup_floor 65

source [file join [file dirname [info script]] .. eco.tcl]
