include = "signoff/mxu_top.limits.toml"
design = "designs/mxu_top.json"
patience = 3

# The routed tile's own views, with which the top is laid out
[vars]
tile_views = "build/mxu_tile/views"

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
report = "build/mxu_tile/signoff/report.json"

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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SUPPLY BUMPS
# Each rail has a bump every 50 um in both directions, on grids centred on
# the die and offset from each other by 25 um. A bump is modelled as the
# points every 4 um along the M9 strap of its rail under a 16 um pad. The
# package places each bump over the strap of its rail nearest its grid point,
# at most 10.24 um away, since a rail's M9 straps stand 20.48 um apart.
[power]
sources.VDD = [
    ["M9", 16.752, 3.31], ["M9", 16.752, 7.31], ["M9", 16.752, 11.31], ["M9", 16.752, 45.31],
    ["M9", 16.752, 49.31], ["M9", 16.752, 53.31], ["M9", 16.752, 57.31], ["M9", 16.752, 61.31],
    ["M9", 16.752, 95.31], ["M9", 16.752, 99.31], ["M9", 16.752, 103.31], ["M9", 16.752, 107.31],
    ["M9", 16.752, 111.31], ["M9", 16.752, 145.31], ["M9", 16.752, 149.31], ["M9", 16.752, 153.31],
    ["M9", 16.752, 157.31], ["M9", 16.752, 161.31], ["M9", 16.752, 195.31], ["M9", 16.752, 199.31],
    ["M9", 16.752, 203.31], ["M9", 16.752, 207.31], ["M9", 16.752, 211.31], ["M9", 16.752, 245.31],
    ["M9", 16.752, 249.31], ["M9", 16.752, 253.31], ["M9", 16.752, 257.31], ["M9", 16.752, 261.31],
    ["M9", 16.752, 295.31], ["M9", 16.752, 299.31], ["M9", 16.752, 303.31], ["M9", 16.752, 307.31],
    ["M9", 16.752, 311.31], ["M9", 16.752, 345.31], ["M9", 16.752, 349.31], ["M9", 16.752, 353.31],
    ["M9", 16.752, 357.31], ["M9", 16.752, 361.31], ["M9", 16.752, 395.31], ["M9", 16.752, 399.31],
    ["M9", 16.752, 403.31], ["M9", 57.712, 3.31], ["M9", 57.712, 7.31], ["M9", 57.712, 11.31],
    ["M9", 57.712, 45.31], ["M9", 57.712, 49.31], ["M9", 57.712, 53.31], ["M9", 57.712, 57.31],
    ["M9", 57.712, 61.31], ["M9", 57.712, 95.31], ["M9", 57.712, 99.31], ["M9", 57.712, 103.31],
    ["M9", 57.712, 107.31], ["M9", 57.712, 111.31], ["M9", 57.712, 145.31], ["M9", 57.712, 149.31],
    ["M9", 57.712, 153.31], ["M9", 57.712, 157.31], ["M9", 57.712, 161.31], ["M9", 57.712, 195.31],
    ["M9", 57.712, 199.31], ["M9", 57.712, 203.31], ["M9", 57.712, 207.31], ["M9", 57.712, 211.31],
    ["M9", 57.712, 245.31], ["M9", 57.712, 249.31], ["M9", 57.712, 253.31], ["M9", 57.712, 257.31],
    ["M9", 57.712, 261.31], ["M9", 57.712, 295.31], ["M9", 57.712, 299.31], ["M9", 57.712, 303.31],
    ["M9", 57.712, 307.31], ["M9", 57.712, 311.31], ["M9", 57.712, 345.31], ["M9", 57.712, 349.31],
    ["M9", 57.712, 353.31], ["M9", 57.712, 357.31], ["M9", 57.712, 361.31], ["M9", 57.712, 395.31],
    ["M9", 57.712, 399.31], ["M9", 57.712, 403.31], ["M9", 119.152, 3.31], ["M9", 119.152, 7.31],
    ["M9", 119.152, 11.31], ["M9", 119.152, 45.31], ["M9", 119.152, 49.31], ["M9", 119.152, 53.31],
    ["M9", 119.152, 57.31], ["M9", 119.152, 61.31], ["M9", 119.152, 95.31], ["M9", 119.152, 99.31],
    ["M9", 119.152, 103.31], ["M9", 119.152, 107.31], ["M9", 119.152, 111.31], ["M9", 119.152, 145.31],
    ["M9", 119.152, 149.31], ["M9", 119.152, 153.31], ["M9", 119.152, 157.31], ["M9", 119.152, 161.31],
    ["M9", 119.152, 195.31], ["M9", 119.152, 199.31], ["M9", 119.152, 203.31], ["M9", 119.152, 207.31],
    ["M9", 119.152, 211.31], ["M9", 119.152, 245.31], ["M9", 119.152, 249.31], ["M9", 119.152, 253.31],
    ["M9", 119.152, 257.31], ["M9", 119.152, 261.31], ["M9", 119.152, 295.31], ["M9", 119.152, 299.31],
    ["M9", 119.152, 303.31], ["M9", 119.152, 307.31], ["M9", 119.152, 311.31], ["M9", 119.152, 345.31],
    ["M9", 119.152, 349.31], ["M9", 119.152, 353.31], ["M9", 119.152, 357.31], ["M9", 119.152, 361.31],
    ["M9", 119.152, 395.31], ["M9", 119.152, 399.31], ["M9", 119.152, 403.31]
]
sources.VSS = [
    ["M9", 26.992, 20.31], ["M9", 26.992, 24.31], ["M9", 26.992, 28.31], ["M9", 26.992, 32.31],
    ["M9", 26.992, 36.31], ["M9", 26.992, 70.31], ["M9", 26.992, 74.31], ["M9", 26.992, 78.31],
    ["M9", 26.992, 82.31], ["M9", 26.992, 86.31], ["M9", 26.992, 120.31], ["M9", 26.992, 124.31],
    ["M9", 26.992, 128.31], ["M9", 26.992, 132.31], ["M9", 26.992, 136.31], ["M9", 26.992, 170.31],
    ["M9", 26.992, 174.31], ["M9", 26.992, 178.31], ["M9", 26.992, 182.31], ["M9", 26.992, 186.31],
    ["M9", 26.992, 220.31], ["M9", 26.992, 224.31], ["M9", 26.992, 228.31], ["M9", 26.992, 232.31],
    ["M9", 26.992, 236.31], ["M9", 26.992, 270.31], ["M9", 26.992, 274.31], ["M9", 26.992, 278.31],
    ["M9", 26.992, 282.31], ["M9", 26.992, 286.31], ["M9", 26.992, 320.31], ["M9", 26.992, 324.31],
    ["M9", 26.992, 328.31], ["M9", 26.992, 332.31], ["M9", 26.992, 336.31], ["M9", 26.992, 370.31],
    ["M9", 26.992, 374.31], ["M9", 26.992, 378.31], ["M9", 26.992, 382.31], ["M9", 26.992, 386.31],
    ["M9", 88.432, 20.31], ["M9", 88.432, 24.31], ["M9", 88.432, 28.31], ["M9", 88.432, 32.31],
    ["M9", 88.432, 36.31], ["M9", 88.432, 70.31], ["M9", 88.432, 74.31], ["M9", 88.432, 78.31],
    ["M9", 88.432, 82.31], ["M9", 88.432, 86.31], ["M9", 88.432, 120.31], ["M9", 88.432, 124.31],
    ["M9", 88.432, 128.31], ["M9", 88.432, 132.31], ["M9", 88.432, 136.31], ["M9", 88.432, 170.31],
    ["M9", 88.432, 174.31], ["M9", 88.432, 178.31], ["M9", 88.432, 182.31], ["M9", 88.432, 186.31],
    ["M9", 88.432, 220.31], ["M9", 88.432, 224.31], ["M9", 88.432, 228.31], ["M9", 88.432, 232.31],
    ["M9", 88.432, 236.31], ["M9", 88.432, 270.31], ["M9", 88.432, 274.31], ["M9", 88.432, 278.31],
    ["M9", 88.432, 282.31], ["M9", 88.432, 286.31], ["M9", 88.432, 320.31], ["M9", 88.432, 324.31],
    ["M9", 88.432, 328.31], ["M9", 88.432, 332.31], ["M9", 88.432, 336.31], ["M9", 88.432, 370.31],
    ["M9", 88.432, 374.31], ["M9", 88.432, 378.31], ["M9", 88.432, 382.31], ["M9", 88.432, 386.31]
]
