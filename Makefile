SHELL = /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export PLATFORM_DIR THREADS

.PHONY: all FORCE
all: tile top

# A step that fails leaves no target behind, so the next run repeats it.
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/sim.mk
include flow/tile.mk
include flow/top/top.mk
include tools/checks.mk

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
# Each step stops the run on a failure. The last line counts the steps.
CI = build/ci
CI_STEPS = ci-model ci-bench-mxu_tile ci-bench-mxu_top tile-ci ci-early-mxu_tile top-ci ci-early-mxu_top \
    checks check-faults sim sim-start

.PHONY: ci ci-model $(CI_STEPS)
ci:
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done; \
	echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-model:
	/usr/bin/python3 -m pytest -q model

# The bench, its stand-in checks and the mutants on the RTL
ci-bench-mxu_tile ci-bench-mxu_top:
	signoff run signoff/$(@:ci-bench-%=%).toml --only lock,design,bench,mutants --out $(CI)/$@

# Constraints and taps of each placed level
ci-early-mxu_tile: $(TILE)/5_place.def
	signoff run signoff/mxu_tile.toml --early $< --out $(CI)/$@

ci-early-mxu_top: $(TOP)/5_place.def
	signoff run signoff/mxu_top.toml --early $< --out $(CI)/$@
