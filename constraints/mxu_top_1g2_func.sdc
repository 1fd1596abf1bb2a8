# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their delays move 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# MODE
# Scan shift and the reset bypass are off in functional operation, so the
# scan multiplexers pass D and the resets reach the logic only through their
# synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORTS
source [file join [file dirname [info script]] mxu_top_1g2_ports.sdc]

# RESETS
# Both reset pins are asynchronous and go only to two-flop synchronizers, on
# clk and on reg_clk. The bound keeps their wires to the first stages short.
# It stays at release 1.3's 1.0 ns, which is no compute cycle of this grade.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Hold has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
