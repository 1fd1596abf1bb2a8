# The second activity: power of the same final layout on one other run of the
# locked bench, whose mix of commands differs from the workload's (random
# commands with gaps, load and drain stalls, register accesses and both data
# modes, seed 1). Used with --only power alone, as the specification's power
# recovery section says; it is no sign-off configuration.
# Run with -D tile_report=build/power_act2/mxu_tile_1g2/report.json, the tile's
# power at the same activity (make power-act2-1g2).
include = "signoff/mxu_top_1g2.toml"

[power]
workload = "test=random,seed=1"
