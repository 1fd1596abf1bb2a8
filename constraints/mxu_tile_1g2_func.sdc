# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift is off in functional operation, so the scan multiplexers pass D.
set_case_analysis 0 [get_ports scan_en]

# PORTS
source [file join [file dirname [info script]] mxu_tile_1g2_ports.sdc]
