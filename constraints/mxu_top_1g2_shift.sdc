# CLOCKS
# Scan shift runs both clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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
# Shift holds scan_en and test_mode high, so every flop takes SI, every clock
# gate is open and the reset pins act on the logic directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORTS
source [file join [file dirname [info script]] mxu_top_1g2_ports.sdc]

# RESETS
# With test_mode high each reset pin drives the synchronous resets of both
# domains through the bypasses. Its budget leaves the crossing paths that the
# bypass opens inside their bound.
set_input_delay {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$register_clock -max 400 [get_ports reg_rst_n]
set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]
