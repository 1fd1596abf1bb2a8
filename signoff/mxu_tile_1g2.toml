include = "signoff/mxu_tile_1g2.limits.toml"
design = "designs/mxu_tile_1g2.json"

[files]
synth = "build/mxu_tile_1g2/1_synth/mxu_tile.v"
def = "build/mxu_tile_1g2/8_final.def"
gds = "build/mxu_tile_1g2/8_final.gds"

# The top's bench, which tests the tile where it stands, reads these macros.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile_1g2_shift.sdc"]

# Port budgets of the tile as the top's floorplan gives them. The catch-all
# holds the loosest output budget, that of b_out, which must leave within
# 605 ps of the mean clock arrival and not before it. Its output delays give
# back the clock uncertainty that the next tile's capture carries.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.008, 0.198]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "b_in*"
input_ns = [0.0, 0.545]

[[timing.port]]
name = "dr_word*"
output_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

