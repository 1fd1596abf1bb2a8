include = "signoff/mxu_top.limits.toml"
design = "designs/mxu_top.json"
patience = 3

# The tile's views come from its placed database until the tile is routed
[vars]
tile_views = "build/mxu_top/tile_views"

[files]
synth = "build/mxu_top/1_synth/mxu_top.v"
def = "build/mxu_top/6_final.def"
gds = "build/mxu_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mxu_tile"
lef = "$tile_views/mxu_tile.lef"
gds = "build/mxu_tile/6_final.gds"
lib = { slow = "$tile_views/mxu_tile_SS.lib", typical = "$tile_views/mxu_tile_TT.lib", fast = "$tile_views/mxu_tile_FF.lib" }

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
