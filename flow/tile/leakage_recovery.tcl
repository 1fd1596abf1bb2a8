source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/7_eco.odb
set level [file dirname [info script]]
set recovery_output 7_leakage

# MARGINS
# The recovery keeps the tile's sign-off setup slack at SS at +24.7 ps and
# its hold slack at FF at +11.3 ps, the figures of release 1.1. On the 3,378
# register ends of release 1.1's routed tile, this stage's timer read setup
# at most 0.13 ps and hold at most 0.54 ps above sign-off, and on the port
# ends 13.7 to 24.4 ps below it, on b_out 24.33 to 24.38 ps below. The B
# feedthrough buffers have paths from b_in to b_out alone, so they keep the
# margin of b_out.
set setup_margin 25.0
set port_margin 1.0
set port_ends {b_out*}
set hold_margin 12.0
if {[info exists leakage_setup_margin]} {
    set setup_margin $leakage_setup_margin
}

source [file join [file dirname [info script]] .. leakage_recovery.tcl]
