# 1.2 GHZ GRADE
# The grade builds the same modules with MXU_GRADE_1G2 defined, in folders of
# its own, from the same stage scripts. Its constraints and stage settings are
# in files of its own, which the settings of each level read when GRADE is set.
export GRADE
export RTL_DEFINES = MXU_GRADE_1G2

# Synthesis aims 15% inside the period. At 5%, as in the 1.0 GHz grade, the
# tile's accumulator and addend sums came out as ripple carries that missed
# by 56 ps at placement.
export SYNTH_AIM = 0.85

TILE = build/mxu_tile_1g2
TILE_LEVEL = mxu_tile_1g2
TILE_RTL = rtl/mxu_clock_gate.sv rtl/mxu_multiplier.sv rtl/mxu_column.sv rtl/mxu_tile_row.sv rtl/mxu_tile.sv
TILE_SDC = constraints/mxu_tile_1g2_func.sdc constraints/mxu_tile_1g2_shift.sdc constraints/mxu_tile_1g2_ports.sdc
TILE_VIEW_SDC = constraints/mxu_top_1g2_tile_view.sdc
TILE_GRADE_SETTINGS = flow/tile/settings_1g2.tcl tools/tile/settings_1g2.tcl

TOP = build/mxu_top_1g2
TOP_LEVEL = mxu_top_1g2
TOP_SDC = constraints/mxu_top_1g2_func.sdc constraints/mxu_top_1g2_shift.sdc constraints/mxu_top_1g2_ports.sdc
TOP_VIEW_SDC = constraints/mxu_top_1g2_view_func.sdc constraints/mxu_top_1g2_view_shift.sdc
TOP_GRADE_SETTINGS = flow/top/settings_1g2.tcl
TOP_BUMPS = signoff/mxu_top_1g2_bumps.toml

HANDOFF = build/handoff_1g2
FLAT = build/flat_1g2
CHECKS = build/checks_1g2
VIEW_CHECKS = build/view_check_1g2
