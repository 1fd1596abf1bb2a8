# DESIGN
set sdc(func) constraints/mxu_top_1g2_func.sdc
set sdc(shift) constraints/mxu_top_1g2_shift.sdc
