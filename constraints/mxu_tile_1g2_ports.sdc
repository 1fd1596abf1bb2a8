source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the tile's registers.
set outside [at_mean_arrival clk]

# ROW OPERANDS, RESET AND SCAN ENABLE
# The row launch registers sit in the feeder band, and each tile's west edge is
# up to 430 um down the repeated west column: about 400 ps with clock-to-output.
set row_inputs [get_ports {rst_n op_valid op_shift op_values[*] op_indices[*] scan_en}]
set_input_delay {*}$outside -max 400 $row_inputs
set_input_delay {*}$outside -min 0 $row_inputs

# B BROADCAST
# B leaves the feeder registers at edge 3 and reaches u_tile_7, the last tile
# of the stack, after the feeder band (about 125 ps with clock-to-output) and
# seven feedthroughs. Release 1.3's feedthroughs took about 40 ps each, and
# the budget allows 60, which leaves the select path 258 ps of the period.
set b_arrival 545
set b_feedthrough 60
set_input_delay {*}$outside -max $b_arrival [get_ports {b_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {b_in[*]}]

# The next tile's budget starts at b_out, which must therefore leave within
# b_arrival + b_feedthrough of the mean clock arrival, and not before it. The
# output delays state this against the clock edges. A set_max_delay between
# the ports would not do, because the timer adds the reference pin's clock
# latency to the input delay and to nothing else. Checks between two ports
# also charge the clock uncertainty, which the capture in the next tile
# already carries, so the output delays give it back.
set b_period [get_property [get_clocks clk] period]
set b_setup_uncertainty 30
set b_hold_uncertainty 8
set_output_delay {*}$outside -max [expr {$b_period - $b_arrival - $b_feedthrough - $b_setup_uncertainty}] \
    [get_ports {b_out[*]}]
set_output_delay {*}$outside -min $b_hold_uncertainty [get_ports {b_out[*]}]

# DRAIN
# The drain collection at the north end of the east column samples dr_word at
# the next edge. About 370 um of repeated column and the capture setup take 350 ps.
set_output_delay {*}$outside -max 350 [get_ports {dr_word[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dr_word[*]}]

# SCAN CHAINS
# Chains hop between the south edge of one tile and the north edge of the next
# across a channel of 10 um at most.
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
