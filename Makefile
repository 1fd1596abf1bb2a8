SHELL = /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export PLATFORM_DIR THREADS

.PHONY: all FORCE
all: tile

# A step that fails leaves no target behind, so the next run repeats it.
.DELETE_ON_ERROR:

include tools/tools.mk
-include tools/sim.mk
include flow/tile.mk

# A stage's inputs file holds a hash of its inputs' contents and is rewritten
# only when that changes, so a stage runs again on new content but not on a
# new date.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

FORCE:
