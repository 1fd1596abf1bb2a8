# A mutant draw aimed at the command engine. Every module under the top but
# mxu_cmd is simulated as written, so the draws land in mxu_cmd, where
# ERROR.empty_drain and its COMPUTE-taken flag live, and in the top's own
# glue, which cannot be kept. make ci-mutants-cmd runs it with the default seed
# and tests/mutants/check_draw.py checks that the draw reached the new logic.
include = "signoff/mxu_top.limits.toml"
name = "mxu_top-cmd"
design = "designs/mxu_top.json"
patience = 3

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mxu_tile"

[[mutants.keep]]
module = "mxu_reset_sync"
reason = "outside the command engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_sram_256x128"
reason = "outside the command engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_sram_256x32"
reason = "outside the command engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_fill"
reason = "outside the command engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_regs"
reason = "outside the command engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_reg_bridge"
reason = "outside the command engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_load"
reason = "outside the command engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_seq"
reason = "outside the command engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_feed"
reason = "outside the command engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_drain"
reason = "outside the command engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_tile"
reason = "outside the command engine; the default draw of mxu_top draws here"
