# The second activity: power of the same final layout on one other run of the
# locked bench, whose mix of commands differs from the workload's (random
# commands with gaps, load and drain stalls, register accesses and both data
# modes, seed 1). Used with --only power alone, as the specification's power
# recovery section says; it is no sign-off configuration.
include = "signoff/mxu_tile.toml"

[power]
workload = "test=random,seed=1"
