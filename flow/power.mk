# SECOND ACTIVITY
# The specification's second activity (section "Power recovery"): the power of
# the final layouts on the locked bench's run test=random,seed=1. The tile's
# run comes first, and the top's names the tile's report of the same run, so
# that each tile copy counts at that activity. Each has its own folder, and
# neither is a sign-off run (--only power).
POWER_ACT2 ?= build/power_act2
POWER_ACT2_TILE = $(POWER_ACT2)/$(TILE_LEVEL)/report.json
POWER_ACT2_TOP = $(POWER_ACT2)/$(TOP_LEVEL)/report.json

.PHONY: power-act2 power-table
power-act2: $(POWER_ACT2_TOP)

$(POWER_ACT2_TILE): $(TILE)/8_final.def $(TILE)/8_final.gds signoff/$(TILE_LEVEL)_act2.toml signoff/$(TILE_LEVEL).toml
	signoff run signoff/$(TILE_LEVEL)_act2.toml --only power -j $(THREADS) --out $(@D) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	@tail -3 $(@D).log

$(POWER_ACT2_TOP): $(TOP)/8_final.def $(TOP)/8_final.gds $(POWER_ACT2_TILE) signoff/$(TOP_LEVEL)_act2.toml \
        signoff/$(TOP_LEVEL).toml
	signoff run signoff/$(TOP_LEVEL)_act2.toml --only power -D tile_report=$(POWER_ACT2_TILE) -j $(THREADS) \
	    --out $(@D) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -3 $(@D).log
