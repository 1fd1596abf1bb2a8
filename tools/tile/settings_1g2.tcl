# TIMER
# Inputs of a gate that carry one signal are timed one by one, as sign-off
# times them. Timed as switching together, laypnr's default, the grade's
# accumulate ends read up to 64 ps below sign-off after routing. Timed one by
# one, every register end reads within 0.3 ps of it, which the leakage
# recovery's margins rest on.
set_joint_inputs 0
