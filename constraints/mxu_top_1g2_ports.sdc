# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# COMMAND, LOAD AND DRAIN PORTS
set core_inputs [get_ports {cmd_valid cmd_data[*] ld_valid ld_data[*] dr_ready}]
set core_outputs [get_ports {cmd_ready ld_ready dr_valid dr_data[*]}]
set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# FILL BUS
# The L2 is far away, so stage 1 stands at the south edge and stage 2 at the
# north edge.
set_input_delay {*}$core_clock -max 550 [get_ports {fill_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {fill_in[*]}]
set_output_delay {*}$core_clock -max 500 [get_ports {fill_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {fill_out[*]}]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 1600 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 1600 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# SCAN CHAINS
# Chains 0 to 3 run through the stack and chains 5 and 6 through the top's
# clk flops. Chain 4 holds the reg_clk flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 400 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 400 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 1600 [get_ports {scan_in[4]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register_clock -max 1600 [get_ports {scan_out[4]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[4]}]

# CROSSINGS
# The register bridge passes request and acknowledge toggles through two-flop
# synchronizers and holds its address and data stable around them. Each
# direction is bounded instead of cut, so that the crossing wires stay short.
# The compute end takes the held data two clk edges after the toggle arrives,
# at least 1.67 ns, so 1.0 ns leaves the synchronizer its margin.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
