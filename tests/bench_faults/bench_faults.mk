# BROKEN RTL COPIES
# Each target runs one bench run on a patched copy of rtl/ and passes only if the run fails with
# the check's own message. A -1g2 target builds the copy as the 1.2 GHz grade. BENCH_FAULT_BARE=1
# leaves the patch out, and the target must then report NOT DETECTED.
include tools/sim_copy.mk

BENCH_FAULTS = build/bench_faults
BENCH_FAULT_NAMES = clear-wins ack-sync-stage drain-valid-waits late-complete

# ERROR.empty_drain cleared in the cycle in which a DRAIN sets it
BENCH_FAULT_PATCH_clear-wins = bench_faults/clear_wins.patch
BENCH_FAULT_RUN_clear-wins = +test=registers
BENCH_FAULT_TEXT_clear-wins = reads 0, the set must win

# One synchronizer stage on the bridge's acknowledge toggle
BENCH_FAULT_PATCH_ack-sync-stage = bench_faults/ack_sync_stage.patch
BENCH_FAULT_RUN_ack-sync-stage = +test=registers
BENCH_FAULT_TEXT_ack-sync-stage = reg_clk edges after the bridge took it, expected at least 4

# dr_valid waits for dr_ready: !valid_q stuck at 0 in the drain's load_out
BENCH_FAULT_PATCH_drain-valid-waits = bench_faults/drain_valid_waits.patch
BENCH_FAULT_RUN_drain-valid-waits = +test=backpressure
BENCH_FAULT_TEXT_drain-valid-waits = whatever dr_ready does

# A one-group COMPUTE with no load ahead completes a cycle after its group
BENCH_FAULT_PATCH_late-complete = slots/late_complete.patch
BENCH_FAULT_RUN_late-complete = +test=slots
BENCH_FAULT_TEXT_late-complete = a one-group COMPUTE between DRAINs cost 33 idle slots, expected 32

.PHONY: bench-faults
bench-faults: $(foreach name,$(BENCH_FAULT_NAMES),bench-fault-$(name) bench-fault-$(name)-1g2)
	@echo "$@: pass, every fault detected"

bench-fault-%: bench_fault = $(patsubst %-1g2,%,$*)
bench-fault-%: bench_copy = $(BENCH_FAULTS)/$*
bench-fault-%: bench_define = $(if $(filter %-1g2,$*),MXU_GRADE_1G2)
bench-fault-%: bench_period = $(if $(filter %-1g2,$*),0.833,1.0)
bench-fault-%: FORCE
	@rm -rf $(bench_copy) && mkdir -p $(bench_copy) && cp -r rtl $(bench_copy)/rtl
	@$(if $(BENCH_FAULT_BARE),true,patch -s -p1 -d $(bench_copy) < tests/$(BENCH_FAULT_PATCH_$(bench_fault)))
	@$(call sim_copy_run,$(bench_copy),$(bench_define),$(BENCH_FAULT_RUN_$(bench_fault)) +period_ns=$(bench_period)); \
	  if grep -q 'BENCH FAIL .*$(BENCH_FAULT_TEXT_$(bench_fault))' $(bench_copy)/sim.log; then \
	    echo "$*: detected, $$(grep -m 1 -o 'BENCH FAIL.*' $(bench_copy)/sim.log)"; \
	  else \
	    echo "$*: NOT DETECTED, see $(bench_copy)/sim.log"; exit 1; \
	  fi

FORCE:
