include = "signoff/mxu_top.limits.toml"
design = "designs/mxu_top.json"
patience = 3

# The routed tile's own views, with which the top is laid out
[vars]
tile_views = "build/mxu_tile/views"
# The tile's power report, whose power each tile copy counts at; the
# second activity's run names the tile's report of that activity
tile_report = "build/mxu_tile/signoff/report.json"

[files]
synth = "build/mxu_top/1_synth/mxu_top.v"
def = "build/mxu_top/8_final.def"
gds = "build/mxu_top/8_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mxu_tile"
lef = "$tile_views/mxu_tile.lef"
gds = "build/mxu_tile/8_final.gds"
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
sdc = ["constraints/mxu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_top_shift.sdc"]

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

# RELEASE 1.3 TARGETS
# Setup no worse than release 1.2's worst mode (shift), and hold at FF and
# power at the workload back at release 1.0's figures.
[[goal]]
figure = "setup_slack_ns"
min = 0.0656

[[goal]]
figure = "hold_slack_ns"
min = 0.0126

[[goal]]
figure = "power_mw"
max = 109.69

# Base-layer revision 3, metal revision 0 (release 1.5)
[[goal]]
figure = "bench_id_register"
min = 0x4D583010
max = 0x4D583010

# ERROR reads empty_drain alone after a DRAIN that follows reset
[[goal]]
figure = "bench_error_after_empty_drain"
min = 2
max = 2

# SUPPLY BUMPS
# Each rail has a bump every 50 um in both directions, on grids centred on
# the die and offset from each other by 25 um. A bump is modelled as the
# points every 4 um along the M9 strap of its rail under a 16 um pad. The
# package places each bump over the strap of its rail nearest its grid point,
# at most 10.24 um away, since a rail's M9 straps stand 20.48 um apart, each
# centred on a gap of the fill bus.
[power]
sources.VDD = [
    ["M9", 17.552, 3.445], ["M9", 17.552, 7.445], ["M9", 17.552, 11.445], ["M9", 17.552, 45.445],
    ["M9", 17.552, 49.445], ["M9", 17.552, 53.445], ["M9", 17.552, 57.445], ["M9", 17.552, 61.445],
    ["M9", 17.552, 95.445], ["M9", 17.552, 99.445], ["M9", 17.552, 103.445], ["M9", 17.552, 107.445],
    ["M9", 17.552, 111.445], ["M9", 17.552, 145.445], ["M9", 17.552, 149.445], ["M9", 17.552, 153.445],
    ["M9", 17.552, 157.445], ["M9", 17.552, 161.445], ["M9", 17.552, 195.445], ["M9", 17.552, 199.445],
    ["M9", 17.552, 203.445], ["M9", 17.552, 207.445], ["M9", 17.552, 211.445], ["M9", 17.552, 245.445],
    ["M9", 17.552, 249.445], ["M9", 17.552, 253.445], ["M9", 17.552, 257.445], ["M9", 17.552, 261.445],
    ["M9", 17.552, 295.445], ["M9", 17.552, 299.445], ["M9", 17.552, 303.445], ["M9", 17.552, 307.445],
    ["M9", 17.552, 311.445], ["M9", 17.552, 345.445], ["M9", 17.552, 349.445], ["M9", 17.552, 353.445],
    ["M9", 17.552, 357.445], ["M9", 17.552, 361.445], ["M9", 17.552, 395.445], ["M9", 17.552, 399.445],
    ["M9", 17.552, 403.445], ["M9", 58.512, 3.445], ["M9", 58.512, 7.445], ["M9", 58.512, 11.445],
    ["M9", 58.512, 45.445], ["M9", 58.512, 49.445], ["M9", 58.512, 53.445], ["M9", 58.512, 57.445],
    ["M9", 58.512, 61.445], ["M9", 58.512, 95.445], ["M9", 58.512, 99.445], ["M9", 58.512, 103.445],
    ["M9", 58.512, 107.445], ["M9", 58.512, 111.445], ["M9", 58.512, 145.445], ["M9", 58.512, 149.445],
    ["M9", 58.512, 153.445], ["M9", 58.512, 157.445], ["M9", 58.512, 161.445], ["M9", 58.512, 195.445],
    ["M9", 58.512, 199.445], ["M9", 58.512, 203.445], ["M9", 58.512, 207.445], ["M9", 58.512, 211.445],
    ["M9", 58.512, 245.445], ["M9", 58.512, 249.445], ["M9", 58.512, 253.445], ["M9", 58.512, 257.445],
    ["M9", 58.512, 261.445], ["M9", 58.512, 295.445], ["M9", 58.512, 299.445], ["M9", 58.512, 303.445],
    ["M9", 58.512, 307.445], ["M9", 58.512, 311.445], ["M9", 58.512, 345.445], ["M9", 58.512, 349.445],
    ["M9", 58.512, 353.445], ["M9", 58.512, 357.445], ["M9", 58.512, 361.445], ["M9", 58.512, 395.445],
    ["M9", 58.512, 399.445], ["M9", 58.512, 403.445], ["M9", 119.952, 3.445], ["M9", 119.952, 7.445],
    ["M9", 119.952, 11.445], ["M9", 119.952, 45.445], ["M9", 119.952, 49.445], ["M9", 119.952, 53.445],
    ["M9", 119.952, 57.445], ["M9", 119.952, 61.445], ["M9", 119.952, 95.445], ["M9", 119.952, 99.445],
    ["M9", 119.952, 103.445], ["M9", 119.952, 107.445], ["M9", 119.952, 111.445], ["M9", 119.952, 145.445],
    ["M9", 119.952, 149.445], ["M9", 119.952, 153.445], ["M9", 119.952, 157.445], ["M9", 119.952, 161.445],
    ["M9", 119.952, 195.445], ["M9", 119.952, 199.445], ["M9", 119.952, 203.445], ["M9", 119.952, 207.445],
    ["M9", 119.952, 211.445], ["M9", 119.952, 245.445], ["M9", 119.952, 249.445], ["M9", 119.952, 253.445],
    ["M9", 119.952, 257.445], ["M9", 119.952, 261.445], ["M9", 119.952, 295.445], ["M9", 119.952, 299.445],
    ["M9", 119.952, 303.445], ["M9", 119.952, 307.445], ["M9", 119.952, 311.445], ["M9", 119.952, 345.445],
    ["M9", 119.952, 349.445], ["M9", 119.952, 353.445], ["M9", 119.952, 357.445], ["M9", 119.952, 361.445],
    ["M9", 119.952, 395.445], ["M9", 119.952, 399.445], ["M9", 119.952, 403.445]
]
sources.VSS = [
    ["M9", 27.792, 20.445], ["M9", 27.792, 24.445], ["M9", 27.792, 28.445], ["M9", 27.792, 32.445],
    ["M9", 27.792, 36.445], ["M9", 27.792, 70.445], ["M9", 27.792, 74.445], ["M9", 27.792, 78.445],
    ["M9", 27.792, 82.445], ["M9", 27.792, 86.445], ["M9", 27.792, 120.445], ["M9", 27.792, 124.445],
    ["M9", 27.792, 128.445], ["M9", 27.792, 132.445], ["M9", 27.792, 136.445], ["M9", 27.792, 170.445],
    ["M9", 27.792, 174.445], ["M9", 27.792, 178.445], ["M9", 27.792, 182.445], ["M9", 27.792, 186.445],
    ["M9", 27.792, 220.445], ["M9", 27.792, 224.445], ["M9", 27.792, 228.445], ["M9", 27.792, 232.445],
    ["M9", 27.792, 236.445], ["M9", 27.792, 270.445], ["M9", 27.792, 274.445], ["M9", 27.792, 278.445],
    ["M9", 27.792, 282.445], ["M9", 27.792, 286.445], ["M9", 27.792, 320.445], ["M9", 27.792, 324.445],
    ["M9", 27.792, 328.445], ["M9", 27.792, 332.445], ["M9", 27.792, 336.445], ["M9", 27.792, 370.445],
    ["M9", 27.792, 374.445], ["M9", 27.792, 378.445], ["M9", 27.792, 382.445], ["M9", 27.792, 386.445],
    ["M9", 89.232, 20.445], ["M9", 89.232, 24.445], ["M9", 89.232, 28.445], ["M9", 89.232, 32.445],
    ["M9", 89.232, 36.445], ["M9", 89.232, 70.445], ["M9", 89.232, 74.445], ["M9", 89.232, 78.445],
    ["M9", 89.232, 82.445], ["M9", 89.232, 86.445], ["M9", 89.232, 120.445], ["M9", 89.232, 124.445],
    ["M9", 89.232, 128.445], ["M9", 89.232, 132.445], ["M9", 89.232, 136.445], ["M9", 89.232, 170.445],
    ["M9", 89.232, 174.445], ["M9", 89.232, 178.445], ["M9", 89.232, 182.445], ["M9", 89.232, 186.445],
    ["M9", 89.232, 220.445], ["M9", 89.232, 224.445], ["M9", 89.232, 228.445], ["M9", 89.232, 232.445],
    ["M9", 89.232, 236.445], ["M9", 89.232, 270.445], ["M9", 89.232, 274.445], ["M9", 89.232, 278.445],
    ["M9", 89.232, 282.445], ["M9", 89.232, 286.445], ["M9", 89.232, 320.445], ["M9", 89.232, 324.445],
    ["M9", 89.232, 328.445], ["M9", 89.232, 332.445], ["M9", 89.232, 336.445], ["M9", 89.232, 370.445],
    ["M9", 89.232, 374.445], ["M9", 89.232, 378.445], ["M9", 89.232, 382.445], ["M9", 89.232, 386.445]
]

# RELEASE 1.5 TARGETS
# The power recovery's targets (specification, "Power recovery"): the block
# at the workload, the workload's energy with own logic at 94% of release
# 1.4's and the SRAM macros' estimate unchanged, and the run's length
# unchanged. Own logic at the second activity, the SRAM estimate and the
# leakage at SS are held by make power-check.
[[goal]]
figure = "power_mw"
max = 104.65

[[goal]]
figure = "workload_energy_nj"
max = 679.09

[[goal]]
figure = "bench_cycles"
min = 6443
max = 6443
