# A mutant draw aimed at the early start of a COMPUTE behind a LOAD_B. Every
# module under the top but mxu_seq and mxu_load is simulated as written, so
# the draws land in the two engines and in the top's own glue, which cannot
# be kept. make ci-mutants-early runs it with the default seed and
# tests/mutants/check_draw.py checks that the draw reached the early-start
# logic.
include = "signoff/mxu_top.limits.toml"
name = "mxu_top-early"
design = "designs/mxu_top.json"
patience = 3

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "mxu_tile"

[[mutants.keep]]
module = "mxu_cmd"
reason = "outside the early start of the compute engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_reset_sync"
reason = "outside the early start of the compute engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_sram_256x128"
reason = "outside the early start of the compute engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_sram_256x32"
reason = "outside the early start of the compute engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_fill"
reason = "outside the early start of the compute engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_regs"
reason = "outside the early start of the compute engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_reg_bridge"
reason = "outside the early start of the compute engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_feed"
reason = "outside the early start of the compute engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_drain"
reason = "outside the early start of the compute engine; the default draw of mxu_top draws here"

[[mutants.keep]]
module = "mxu_tile"
reason = "outside the early start of the compute engine; the default draw of mxu_top draws here"
