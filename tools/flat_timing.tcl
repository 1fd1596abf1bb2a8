# INPUTS ONE BY ONE
# The router's timer takes the inputs of a gate that carry one signal as
# switching together, and the sign-off timer times each input alone. On the
# 1.2 GHz grade's accumulate chains that read 76 ps worse in the stack than
# sign-off reads the tile (13 to 16 ps at each full adder), so the flat check
# times the inputs one by one, as the sign-off of each level does.
# JOINT_INPUTS=1 keeps the router's default instead, for a reading of the
# effect in the stack (make flat-timing-joint).
set_joint_inputs [expr {[info exists ::env(JOINT_INPUTS)] ? $::env(JOINT_INPUTS) : 0}]
