# CLOCK
# The tile's timing views carry its own delays only. Uncertainty, derates,
# drivers and loads are those of the top, which reads the views.
create_clock -name clk -period 1000 [get_ports clk]
