# The supply bumps are generated from the grade's grid by flow/top/bumps.py.
include = ["signoff/mxu_top_1g2.limits.toml", "signoff/mxu_top_1g2_bumps.toml"]
design = "designs/mxu_top_1g2.json"
patience = 3

# The routed tile's own views, with which the top is laid out
[vars]
tile_views = "build/mxu_tile_1g2/views"
# The tile's power report, whose power each tile copy counts at; the
# second activity's run names the tile's report of that activity
tile_report = "build/mxu_tile_1g2/signoff/report.json"

[files]
synth = "build/mxu_top_1g2/1_synth/mxu_top.v"
def = "build/mxu_top_1g2/8_final.def"
gds = "build/mxu_top_1g2/8_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mxu_tile"
lef = "$tile_views/mxu_tile.lef"
gds = "build/mxu_tile_1g2/8_final.gds"
lib = { slow = "$tile_views/mxu_tile_SS.lib", typical = "$tile_views/mxu_tile_TT.lib", fast = "$tile_views/mxu_tile_FF.lib" }
report = "$tile_report"

# Scan and test ports, and the clock and reset pins, which the locked port
# entries leave out
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/mxu_top_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_top_1g2_shift.sdc"]

# Command bits that no field of any opcode uses
[[allow]]
what = "unread_input"
names = ["cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]",
    "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]",
    "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]",
    "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]",
    "cmd_data[47]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]",
    "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]"]
reason = "the command encoding leaves these bits unused, and the interface note has them ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by two-flop synchronizers on the clock of every domain that uses it"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass the synchronizers and are held by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_toggle_q", "u_reg_bridge.ack_toggle_q"]
reason = "request and acknowledge toggles of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_hold_q", "u_reg_bridge.addr_hold_q", "u_reg_bridge.wdata_hold_q", "u_reg_bridge.rdata_hold_q"]
reason = "held from the request toggle to the acknowledge, and taken only on the synchronized toggle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched between the ports of chains 4 to 6 after global placement; chains 0 to 3 run through the tiles as the RTL connects them"

# GRADE TARGETS
# Energy per multiply at the workload no more than 1.10 times release 1.3's
# 0.424 pJ, at 256 multiplies a cycle of 0.833 ns.
[[goal]]
figure = "power_mw"
max = 143.0

# Base-layer revision 4, metal revision 0 (release 1.5)
[[goal]]
figure = "bench_id_register"
min = 0x4D584010
max = 0x4D584010

# ERROR reads empty_drain alone after a DRAIN that follows reset
[[goal]]
figure = "bench_error_after_empty_drain"
min = 2
max = 2

# RELEASE 1.5 TARGETS
# The power recovery's targets (specification, "Power recovery"): the block
# at the workload, the workload's energy with own logic at 94% of release
# 1.4's and the SRAM macros' estimate unchanged, and the run's length
# unchanged. Own logic at the second activity, the SRAM estimate and the
# leakage at SS are held by make power-check.
[[goal]]
figure = "power_mw"
max = 136.04

[[goal]]
figure = "workload_energy_nj"
max = 736.98

[[goal]]
figure = "bench_cycles"
min = 6446
max = 6446
