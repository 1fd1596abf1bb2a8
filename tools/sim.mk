# Bench runs of mxu_top in poppy, from the project root:
#   make -f tools/sim.mk sim             every run, four-state from an unknown start
#   make -f tools/sim.mk sim-workload    one run
#   make -f tools/sim.mk sim-start       the reset runs and the workload from random two-state starts

SIM_LIST := tools/sim/mxu_top.f
SIM_OUT := build/tb/sim
SIM_THREADS ?= 1
SIM_PERIOD_NS := 1.0

SIM_RUNS := workload slots drain_load drain_stall backpressure commands registers \
            reset_compute reset_register reset_both random random_reset
SIM_ARGS_random := +seed=1
SIM_ARGS_random_reset := +seed=2

SIM_START_RUNS := workload reset_compute reset_register reset_both
SIM_START_SEEDS := 1 2 3

SIM_POPPY = poppy sim -f $(SIM_LIST) --top mxu_tb --threads $(SIM_THREADS) --cache $(SIM_OUT)/cache

# A run passes when poppy exits 0 and the bench's last line is BENCH PASS
SIM_JUDGE = status=$$?; \
  if [ $$status -eq 0 ] && tail -n 1 $(1) | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1); then \
    echo "$(2): pass"; \
  else \
    echo "$(2): FAIL (exit $$status), see $(1)"; tail -n 5 $(1); exit 1; \
  fi

.PHONY: sim sim-start

sim: $(addprefix sim-,$(SIM_RUNS))

sim-start: $(foreach run,$(SIM_START_RUNS),$(addprefix sim-start-$(run)-,$(SIM_START_SEEDS)))

sim-start-%:
	@mkdir -p $(SIM_OUT)
	@$(SIM_POPPY) --two-state=random:$(lastword $(subst -, ,$*)) --two-state-module mxu_top \
	  +test=$(firstword $(subst -, ,$*)) +period_ns=$(SIM_PERIOD_NS) > $(SIM_OUT)/start-$*.log 2>&1; \
	  $(call SIM_JUDGE,$(SIM_OUT)/start-$*.log,start-$*)

sim-%:
	@mkdir -p $(SIM_OUT)
	@$(SIM_POPPY) +test=$* $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_OUT)/$*.log 2>&1; \
	  $(call SIM_JUDGE,$(SIM_OUT)/$*.log,$*)
