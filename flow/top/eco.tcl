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
# +65.6 ps at sign-off. On the top of sign-off run 6 this stage read hold at
# FF 1.2 ps above sign-off (+9.0 against +7.8 ps, on cmd_data[1]) and shift
# setup 2.4 ps below it (+58.8 against +61.2 ps, rst_n to the bridge's hold
# registers), so it repairs to 16 ps and 66 ps.
set hold_floor 14
set setup_floor 64

source [file join [file dirname [info script]] .. eco.tcl]
