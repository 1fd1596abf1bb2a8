SHELL = /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export PLATFORM_DIR THREADS

.PHONY: all FORCE
all: tile top

# A step that fails leaves no target behind, so the next run repeats it.
.DELETE_ON_ERROR:

# SPEED GRADE
# GRADE=1g2 builds the 1.2 GHz grade. Every target then acts on its levels.
GRADE ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
GRADE_FILES = $(if $(GRADE),flow/grade_$(GRADE).mk)

include tools/tools.mk
include tools/sim.mk
include flow/tile.mk
include flow/top/top.mk
include flow/handoff.mk
include flow/power.mk
include tools/checks.mk
include tests/bench_faults/bench_faults.mk
include tests/slots/slots.mk
include tools/survivors.mk

# A stage's inputs file holds a hash of its inputs' contents and is rewritten
# only when that changes, so a stage runs again on new content but not on a
# new date.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

FORCE:

# CONTINUOUS INTEGRATION
# Three lanes run side by side, each step of a lane after the one before and
# at the lane's own thread count. The layout lane builds the 1.0 GHz levels
# and checks their netlists; the others run the grade's tile layout, the
# benches, mutant draws and simulations, which build nothing that the
# layout lane reads, in two shares of about equal time. A step's output goes
# to its log, which is shown when it fails. A lane stops at its first
# failure, and the last line counts the steps.
CI = build/ci
CI_LANES = layout grade bench
CI_STEPS_layout = tile-ci ci-early-tile top-ci ci-early-top checks check-faults spare-checks-placed
CI_THREADS_layout = 6
CI_STEPS_grade = tile-ci-1g2 ci-early-tile-1g2 leakage-check-fault timer-compare-fault ci-bench-mxu_top \
    ci-mutants-1g2-pipe sim sim-start
CI_THREADS_grade = 4
CI_STEPS_bench = ci-model lef-check-fault power-check-fault ci-bench-mxu_tile bench-faults one-group-check \
    one-group-fault ci-mutants-cmd ci-mutants-early ci-bench-mxu_tile_1g2 ci-bench-mxu_top_1g2
CI_THREADS_bench = 5
CI_STEPS = $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))

.PHONY: ci ci-model $(addprefix ci-lane-,$(CI_LANES)) $(filter-out %-1g2,$(CI_STEPS))
ci:
	@mkdir -p $(CI)/logs
	@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES)) \
	  && echo "ci: $(words $(CI_STEPS)) passed, 0 failed" \
	  || { echo "ci: failed: $$(cat $(CI)/logs/*.failed 2>/dev/null)"; exit 1; }

$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@mkdir -p $(CI)/logs && rm -f $(CI)/logs/$*.failed
	@for step in $(CI_STEPS_$*); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory THREADS=$(CI_THREADS_$*) $$step > $(CI)/logs/$$step.log 2>&1; then \
	    echo "== $$step passed ($* lane, $$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "== $$step FAILED ($* lane, $$(( $$(date +%s) - start )) s)"; tail -60 $(CI)/logs/$$step.log; \
	    echo $$step > $(CI)/logs/$*.failed; exit 1; \
	  fi; \
	done

ci-model:
	/usr/bin/python3 -m pytest -q model

# The bench, its stand-in checks and the mutants on the RTL
ci-bench-mxu_tile ci-bench-mxu_top ci-bench-mxu_tile_1g2 ci-bench-mxu_top_1g2:
	signoff run signoff/$(@:ci-bench-%=%).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/$@

# A mutant draw aimed at the 1.2 GHz grade's pipeline, which must put mutants
# on its new lines and catch them, and the draw check on a table without them
PIPE_DRAW = $(CI)/ci-mutants-1g2-pipe
PIPE_LINES = rtl/mxu_tile.sv:define=MXU_GRADE_1G2 rtl/mxu_column.sv:define=MXU_GRADE_1G2 \
    rtl/mxu_seq.sv:names=LAST_STAGE,group_pipe_q,shift_pipe_q \
    rtl/mxu_drain.sv:names=LOOP,PAIRS,BEATS,CREDITS,credit_q,credit_kept,credit_returned rtl/mxu_multiplier.sv:all
PIPE_CHECK = python3 tests/mutants/check_draw.py --logic "the grade's new pipeline" --accept u_addend_gate.enable
ci-mutants-1g2-pipe:
	signoff run signoff/mxu_top_1g2_pipe.toml --only mutants -j $(THREADS) --out $(PIPE_DRAW)
	$(PIPE_CHECK) $(PIPE_DRAW)/mutants/mutants.csv $(PIPE_LINES)
	@grep -v 'rtl/mxu_\(tile\|column\|seq\|drain\|multiplier\)\.sv:' $(PIPE_DRAW)/mutants/mutants.csv \
	    > $(PIPE_DRAW)/mutants_without_new.csv
	@if $(PIPE_CHECK) $(PIPE_DRAW)/mutants_without_new.csv $(PIPE_LINES); then \
	  echo "draw check: a draw without the new logic NOT DETECTED"; exit 1; \
	else \
	  echo "draw check: a draw without the new logic detected"; \
	fi

# A mutant draw aimed at the command engine, which must put mutants on the
# empty-drain logic and catch them, and the draw check on a table without them
CMD_DRAW = $(CI)/ci-mutants-cmd
ci-mutants-cmd:
	signoff run signoff/mxu_top_cmd.toml --only mutants -j $(THREADS) --out $(CMD_DRAW)
	python3 tests/mutants/check_draw.py $(CMD_DRAW)/mutants/mutants.csv rtl/mxu_cmd.sv
	@grep -v 'computed_q\|empty_drain\|empty_clear\|drain_start\|compute_start' $(CMD_DRAW)/mutants/mutants.csv \
	    > $(CMD_DRAW)/mutants_without_new.csv
	@if python3 tests/mutants/check_draw.py $(CMD_DRAW)/mutants_without_new.csv rtl/mxu_cmd.sv; then \
	  echo "draw check: a draw without the new logic NOT DETECTED"; exit 1; \
	else \
	  echo "draw check: a draw without the new logic detected"; \
	fi

# A mutant draw aimed at the early start of a COMPUTE behind a LOAD_B, in
# either grade, which must put mutants on its lines and catch them, and the
# draw check on a table without them
EARLY_DRAW = $(CI)/ci-mutants-early-$(TOP_LEVEL)
EARLY_LINES = rtl/mxu_seq.sv:names=confirmed,near_active,near_next,load_b_next,load_a_last \
    rtl/mxu_load.sv:names=load_b_near,load_b_next,load_a_last
EARLY_CHECK = python3 tests/mutants/check_draw.py --logic "the early start"
ci-mutants-early:
	signoff run signoff/$(TOP_LEVEL)_early.toml --only mutants -j $(THREADS) --out $(EARLY_DRAW)
	$(EARLY_CHECK) $(EARLY_DRAW)/mutants/mutants.csv $(EARLY_LINES)
	@grep -v 'rtl/mxu_\(seq\|load\)\.sv:' $(EARLY_DRAW)/mutants/mutants.csv > $(EARLY_DRAW)/mutants_without_new.csv
	@if $(EARLY_CHECK) $(EARLY_DRAW)/mutants_without_new.csv $(EARLY_LINES); then \
	  echo "draw check: a draw without the early start NOT DETECTED"; exit 1; \
	else \
	  echo "draw check: a draw without the early start detected"; \
	fi

# Constraints and taps of each placed level
ci-early-tile: $(TILE)/5_place.def
	signoff run signoff/$(TILE_LEVEL).toml --early $< -j $(THREADS) --out $(CI)/ci-early-$(TILE_LEVEL)

ci-early-top: $(TOP)/5_place.def
	signoff run signoff/$(TOP_LEVEL).toml --early $< -j $(THREADS) --out $(CI)/ci-early-$(TOP_LEVEL)

# SPEED GRADES
# STEP-1g2 runs STEP on the levels of the 1.2 GHz grade.
ifeq ($(GRADE),)
%-1g2: FORCE
	$(MAKE) --no-print-directory GRADE=1g2 $*
endif

# SIGN-OFF
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# Every level from the sources to GDS, the sign-off command on each, tile
# first, then the project's own checks of the final layouts. A failure stops
# nothing, so that one run shows every miss; the last line counts them.
FLAT ?= build/flat
FINAL_CHECKS ?= tile-checks top-plan-check vt-check-tile vt-check-top leakage-check flat-timing final-netlist-checks \
    spare-checks
GRADE_STEPS = tile-handoff tile-signoff top-handoff top-signoff $(FINAL_CHECKS) timer-compare base-views-check \
    check-views lef-check power-check
ifeq ($(GRADE),)
SIGNOFF_STEPS = $(GRADE_STEPS) \
    $(addsuffix -1g2,$(filter-out leakage-check,$(GRADE_STEPS)) top-bumps-check leakage)
else
SIGNOFF_STEPS = $(GRADE_STEPS)
endif

.PHONY: signoff signoff-levels final-checks flat-timing vt-check-tile vt-check-top final-netlist-checks
signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $$(( $(words $(SIGNOFF_STEPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

final-checks: $(FINAL_CHECKS)

vt-check-tile: $(TILE)/8_final.def
	python3 flow/check_vt.py $< 28

vt-check-top: $(TOP)/8_final.def
	python3 flow/check_vt.py $< 28

# STAGE TIMERS AGAINST SIGN-OFF
# The last timed stage of each level, the tile's leakage recovery and the
# top's ECO, end by end against the slacks of the level's sign-off run, on
# which their margins rest. A report for the run records. It stops on a
# missing, unread, stale or incomplete table, and the failure case runs it
# on a table that lacks a corner.
.PHONY: timer-compare timer-compare-fault
timer-compare: $(TILE)/7_leakage.odb $(TOP)/7_eco.odb $(TILE)/signoff/report.json $(TOP)/signoff/report.json \
        flow/timer_compare.py
	python3 flow/timer_compare.py $(TILE)/reports/7_leakage_ends.tsv $(TILE)/signoff \
	    $(TILE)/reports/timer_vs_signoff.rpt 'b_out*'
	python3 flow/timer_compare.py $(TOP)/reports/7_eco_ends.tsv $(TOP)/signoff \
	    $(TOP)/reports/timer_vs_signoff.rpt 'u_fill_south.*' 'u_reg_bridge.*'

TIMER_FAULT = $(CI)/timer_compare
timer-compare-fault: flow/timer_compare.py
	@rm -rf $(TIMER_FAULT) && mkdir -p $(TIMER_FAULT) && cp -r tests/cases/timer/signoff $(TIMER_FAULT)/
	@cp tests/cases/timer/ends.tsv $(TIMER_FAULT)/ends.tsv
	@grep -v '^func.FF' tests/cases/timer/ends.tsv > $(TIMER_FAULT)/no_FF.tsv
	@touch -d '1 hour ago' $(TIMER_FAULT)/ends.tsv $(TIMER_FAULT)/no_FF.tsv
	@python3 flow/timer_compare.py $(TIMER_FAULT)/ends.tsv $(TIMER_FAULT)/signoff $(TIMER_FAULT)/good.rpt >/dev/null \
	  || { echo "timer compare: the complete case failed"; exit 1; }
	@if python3 flow/timer_compare.py $(TIMER_FAULT)/no_FF.tsv $(TIMER_FAULT)/signoff $(TIMER_FAULT)/bad.rpt; then \
	  echo "timer compare: a table without FF NOT DETECTED"; exit 1; \
	else \
	  echo "timer compare: a table without FF detected"; \
	fi

# LEAKAGE
# The tile's leakage at SS, held to release 1.0's figure. The failure case
# runs the check on a report above the bound.
TILE_LEAKAGE_MAX_MW = 0.102

.PHONY: leakage-check leakage-check-fault
leakage-check: $(TILE)/reports/leakage_SS.rpt
	python3 flow/check_leakage.py $< $(TILE_LEAKAGE_MAX_MW)

leakage-check-fault:
	@if python3 flow/check_leakage.py tests/cases/leakage_over_SS.rpt $(TILE_LEAKAGE_MAX_MW); then \
	  echo "leakage check: a report over the bound NOT DETECTED"; exit 1; \
	else \
	  echo "leakage check: a report over the bound detected"; \
	fi

# Both modes at the slow and fast corners. Each level's final wires are
# extracted by OpenROAD from its DEF, as sign-off and the ECO stages extract
# them: the layout tool's own extraction reads long nets faster, and put the
# clock of the top's fill stage 1 flops 19 ps early at SS.
$(FLAT)/mxu_tile.spef: $(TILE)/8_final.def flow/extract.tcl flow/tile/parasitics.tcl
	@mkdir -p $(FLAT)
	LEVEL=flow/tile DEF=$< SPEF=$@ LEF_FILES="$(TILE_CELL_LEF)" \
	    openroad -no_init -exit flow/extract.tcl > $(FLAT)/mxu_tile_extract.log 2>&1 \
	    || { tail -20 $(FLAT)/mxu_tile_extract.log; exit 1; }

$(FLAT)/mxu_top.spef: $(TOP)/8_final.def flow/extract.tcl flow/top/parasitics.tcl $(TOP_TILE_VIEWS)/mxu_tile.lef
	@mkdir -p $(FLAT)
	LEVEL=flow/top DEF=$< SPEF=$@ LEF_FILES="$(TOP_CELL_LEF) $(TOP_TILE_VIEWS)/mxu_tile.lef" \
	    openroad -no_init -exit flow/extract.tcl > $(FLAT)/mxu_top_extract.log 2>&1 \
	    || { tail -20 $(FLAT)/mxu_top_extract.log; exit 1; }

FLAT_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT)/$(mode)_$(corner).rpt))
flat-timing: $(FLAT_REPORTS)
	@cat $^

$(FLAT)/%.rpt: $(TOP)/8_final.v $(FLAT)/mxu_top.spef $(TILE)/8_final.v $(FLAT)/mxu_tile.spef flow/flat_timing.tcl \
        tools/flat_timing.tcl $(TOP_SDC)
	@mkdir -p $(FLAT)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) REPORT=$@ \
	TOP_SDC_func=$(word 1,$(TOP_SDC)) TOP_SDC_shift=$(word 2,$(TOP_SDC)) \
	TOP_NETLIST=$(TOP)/8_final.v TOP_SPEF=$(FLAT)/mxu_top.spef \
	TILE_NETLIST=$(TILE)/8_final.v TILE_SPEF=$(FLAT)/mxu_tile.spef \
	    $(call layout,flow/flat_timing.tcl,$(FLAT)/$*.log)

# The stack at SS in functional mode with the inputs of a gate that carry one
# signal timed as switching together: a reading of an effect that neither
# sign-off nor the flat check models, listed in signoff/pending for the grade
.PHONY: flat-timing-joint
flat-timing-joint: $(FLAT)/joint_func_SS.rpt
	@cat $<

$(FLAT)/joint_func_SS.rpt: $(TOP)/8_final.v $(FLAT)/mxu_top.spef $(TILE)/8_final.v $(FLAT)/mxu_tile.spef \
        flow/flat_timing.tcl tools/flat_timing.tcl $(TOP_SDC)
	@mkdir -p $(FLAT)
	MODE=func CORNER=SS JOINT_INPUTS=1 REPORT=$@ TOP_SDC_func=$(word 1,$(TOP_SDC)) \
	TOP_NETLIST=$(TOP)/8_final.v TOP_SPEF=$(FLAT)/mxu_top.spef \
	TILE_NETLIST=$(TILE)/8_final.v TILE_SPEF=$(FLAT)/mxu_tile.spef \
	    $(call layout,flow/flat_timing.tcl,$(FLAT)/joint_func_SS.log)

# DROP MAP
# Each rail's static drop at the top as the sign-off run solved it, with each
# tile and macro filled with its own node's drop, on one scale to 4%.
.PHONY: top-drop-map
top-drop-map: $(TOP)/reports/drop_map.png

$(TOP)/reports/drop_map.png: $(TOP)/signoff/ir/VDD.voltage.csv $(TOP)/8_final.def flow/top/drop_map.py
	python3 flow/top/drop_map.py $(TOP)/signoff/ir $(TOP)/8_final.def $@ --max 4 \
	    --lef $(TILE)/views/mxu_tile.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# SPARE CHECKS
# Each level's spare and revision cells stand, and are connected, as the spare
# step left them. The placed check also runs on a copy of the tile's map with
# one spare moved by a site, where it must fail.
SPARE_CHECKS = $(TILE)/reports/spare_check.rpt $(TOP)/reports/spare_check.rpt
SPARE_CHECKS_PLACED = $(TILE)/reports/spare_check_placed.rpt $(TOP)/reports/spare_check_placed.rpt

.PHONY: spare-checks spare-checks-placed
spare-checks: $(SPARE_CHECKS)
	@cat $^

spare-checks-placed: $(SPARE_CHECKS_PLACED)
	@cat $^
	@awk -F '\t' -v OFS='\t' '!moved && /^spare_/ { $$3 = sprintf("%.3f", $$3 + 0.054); moved = 1 } 1' \
	    $(TILE)/5_place.spares > $(TILE)/5_place_moved.spares
	@if python3 flow/check_spares.py $(TILE)/reports/4_spares.map $(TILE)/5_place_moved.spares \
	    > $(TILE)/reports/spare_check_moved.rpt; then \
	  cat $(TILE)/reports/spare_check_moved.rpt; echo "spare check: a moved spare NOT DETECTED"; exit 1; \
	else \
	  echo "spare check: a moved spare detected, $$(grep -m 1 '^FAIL' $(TILE)/reports/spare_check_moved.rpt)"; \
	fi

build/%.spares: build/%.odb flow/spare_map.tcl flow/spares.tcl
	DATABASE=$< MAP=$@ $(call layout,flow/spare_map.tcl,$(@D)/logs/$(notdir $*)_spares.log)

$(TILE)/reports/spare_check.rpt $(TOP)/reports/spare_check.rpt: build/%/reports/spare_check.rpt: \
        build/%/8_final.spares build/%/4_spares.odb flow/check_spares.py
	python3 flow/check_spares.py build/$*/reports/4_spares.map $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

$(TILE)/reports/spare_check_placed.rpt $(TOP)/reports/spare_check_placed.rpt: build/%/reports/spare_check_placed.rpt: \
        build/%/5_place.spares build/%/4_spares.odb flow/check_spares.py
	python3 flow/check_spares.py build/$*/reports/4_spares.map $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# Scan shift and four-state reset on the final netlists
final-netlist-checks: $(TOP)/8_final.v $(TILE)/8_final.v
	$(MAKE) --no-print-directory checks CHECK_TILE_NETLIST=$(TILE)/8_final.v CHECK_TOP_NETLIST=$(TOP)/8_final.v
