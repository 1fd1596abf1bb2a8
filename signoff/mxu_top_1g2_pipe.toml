# A mutant draw aimed at the 1.2 GHz grade's pipeline. Every module under the
# top but those that hold the addend stage, the longer slot pipeline and the
# drain credits is simulated as written, so the draws land in mxu_seq,
# mxu_drain, mxu_tile, mxu_column and mxu_multiplier, and in the top's own
# glue, which cannot be kept. tests/mutants/check_draw.py checks that the
# draw reached the new lines and caught every mutant there.
include = "signoff/mxu_top_1g2.limits.toml"
name = "mxu_top_1g2_pipe"
design = "designs/mxu_top_1g2_runs.json"
patience = 3

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mxu_tile"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched between the ports of chains 4 to 6 after global placement; chains 0 to 3 run through the tiles as the RTL connects them"

[[mutants.keep]]
module = "mxu_reset_sync"
reason = "outside the grade's new pipeline; the default draw of mxu_top_1g2 draws here"

[[mutants.keep]]
module = "mxu_sram_256x128"
reason = "outside the grade's new pipeline; the default draw of mxu_top_1g2 draws here"

[[mutants.keep]]
module = "mxu_sram_256x32"
reason = "outside the grade's new pipeline; the default draw of mxu_top_1g2 draws here"

[[mutants.keep]]
module = "mxu_fill"
reason = "outside the grade's new pipeline; the default draw of mxu_top_1g2 draws here"

[[mutants.keep]]
module = "mxu_regs"
reason = "outside the grade's new pipeline; the default draw of mxu_top_1g2 draws here"

[[mutants.keep]]
module = "mxu_reg_bridge"
reason = "outside the grade's new pipeline; the default draw of mxu_top_1g2 draws here"

[[mutants.keep]]
module = "mxu_cmd"
reason = "outside the grade's new pipeline; the default draw of mxu_top_1g2 draws here"

[[mutants.keep]]
module = "mxu_load"
reason = "outside the grade's new pipeline; the default draw of mxu_top_1g2 draws here"

[[mutants.keep]]
module = "mxu_feed"
reason = "outside the grade's new pipeline; the default draw of mxu_top_1g2 draws here"

[[mutants.keep]]
module = "mxu_tile_row"
reason = "outside the grade's new pipeline; the default draw of mxu_top_1g2 draws here"
