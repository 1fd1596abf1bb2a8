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
	@mkdir -p $(POWER_ACT2)
	signoff run signoff/$(TILE_LEVEL)_act2.toml --only power -j $(THREADS) --out $(@D) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	@tail -3 $(@D).log

$(POWER_ACT2_TOP): $(TOP)/8_final.def $(TOP)/8_final.gds $(POWER_ACT2_TILE) signoff/$(TOP_LEVEL)_act2.toml \
        signoff/$(TOP_LEVEL).toml
	@mkdir -p $(POWER_ACT2)
	signoff run signoff/$(TOP_LEVEL)_act2.toml --only power -D tile_report=$(POWER_ACT2_TILE) -j $(THREADS) \
	    --out $(@D) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -3 $(@D).log

# POWER TARGETS
# Both activities and the leakage at SS against release 1.4's figures and
# the specification's targets (flow/power_table.py). The failure case runs
# the check on release 1.4's own figures, which miss the targets.
POWER_BASELINE = runs/release_1_4$(if $(GRADE),_$(GRADE))_power.json
POWER_INPUTS = $(TILE)/signoff/report.json $(TOP)/signoff/report.json $(POWER_ACT2_TILE) $(POWER_ACT2_TOP) \
    $(TILE)/reports/leakage_SS.rpt $(TOP)/reports/leakage_SS.rpt

.PHONY: power-check power-check-fault
power-check: $(POWER_INPUTS) $(POWER_BASELINE) flow/power_table.py
	@mkdir -p $(TOP)/reports
	python3 flow/power_table.py check $(POWER_BASELINE) $(POWER_INPUTS) --table $(TOP)/reports/power_table.rst

power-check-fault: flow/power_table.py
	@if python3 flow/power_table.py check runs/release_1_4_power.json \
	    $(addprefix tests/cases/power/,tile.json top.json tile_act2.json top_act2.json tile_leakage_SS.rpt \
	    top_leakage_SS.rpt) > /dev/null; then \
	  echo "power check: release 1.4's figures NOT DETECTED"; exit 1; \
	else \
	  echo "power check: release 1.4's figures detected"; \
	fi
