# CLOCKS
# The block's timing views carry its own delays. Uncertainty, drivers and
# loads are those of the parent, which reads the views.
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

# DERATES
# The setup and hold arcs of the views take the block's own 5% derates, since
# the parent's cell derate does not reach a check arc. Clock-to-output arcs
# are written without them and take the parent's.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their delays move 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# MODE
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
