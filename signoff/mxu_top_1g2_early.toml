# The mutant draw of mxu_top_early.toml in the 1.2 GHz grade, without the
# registers run, which the grade's bench list leaves out.
include = "signoff/mxu_top_1g2.limits.toml"
name = "mxu_top_1g2-early"
design = "designs/mxu_top_1g2_runs.json"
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
