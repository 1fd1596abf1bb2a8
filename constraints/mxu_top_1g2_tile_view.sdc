# CLOCK
# The tile's timing views carry its own delays only. Uncertainty, drivers
# and loads are those of the top, which reads the views.
create_clock -name clk -period 833 [get_ports clk]

# DERATES
# The setup and hold arcs of the views take the tile's own 5% derates, since
# the top's cell derate does not reach a check arc. Clock-to-output arcs are
# written without them and take the top's.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
