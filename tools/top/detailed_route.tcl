# FILL BUS FIRST
# The router lays the fill runs before all other nets, and the others give
# way to them, so that each run keeps its own track. Left to route with the
# rest, some runs were laid on neighbouring tracks, and the coupling took
# their far ends past the slew limit.
lappend route_options -first_nets $fill_nets
