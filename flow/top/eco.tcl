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
# Each repair runs below its aim, the floor plus 2 ps. The floors and their
# derivation are with the settings.
set hold_floor $eco_hold_floor
set setup_floor $eco_setup_floor

source [file join [file dirname [info script]] .. eco.tcl]
