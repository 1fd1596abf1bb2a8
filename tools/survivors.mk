# MUTANT SURVIVORS AT THE PORTS
# Each patch in tests/survivors plants one survivor of the command engine's
# mutant draws in a copy of rtl/, and the copy is held to the unpatched design
# at the top's ports, with the tiles and SRAM macros as boxes. A case passes
# only on the checker's exit 0. Every case is run and summed up before the
# target fails. fault_real plants a fault that changes cmd_ready, which the
# check must find.
SURVIVORS = build/survivors
SURVIVOR_CASES = compute_oldest_drain compute_oldest_ahead load_pos_bit3 ready_reset a_enable_1
SURVIVOR_WALL_S ?= 900
export SURVIVOR_WALL_S

# Steps of each case, tried in order until one proves it. A case that no step
# proves takes the verdict of its last step.
SURVIVOR_STEPS = matched reset
SURVIVOR_STEPS_a_enable_1 = matched reset models
survivor_steps = $(or $(SURVIVOR_STEPS_$(1)),$(SURVIVOR_STEPS))

SURVIVOR_INPUTS = tools/survivor_proof.sh $(wildcard rtl/*.sv) tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
SURVIVOR_VERDICTS = $(addprefix $(SURVIVORS)/,$(addsuffix /verdict,$(SURVIVOR_CASES)))

survivor_fault_check = if grep -q ': NOT PROVEN (differs),' $(SURVIVORS)/fault_real/verdict; then \
    echo "survivor proofs: a real fault detected"; \
  else \
    echo "survivor proofs: a real fault NOT DETECTED"; false; \
  fi

.PHONY: survivor-proofs survivor-proofs-fault
.NOTPARALLEL: survivor-proofs survivor-proofs-fault

survivor-proofs: $(SURVIVOR_VERDICTS) $(SURVIVORS)/fault_real/verdict
	@cat $(SURVIVOR_VERDICTS) > $(SURVIVORS)/summary.txt
	@cat $(SURVIVORS)/summary.txt
	@fault=0; $(survivor_fault_check) || fault=1; \
	open=$$(grep -cv ': PROVEN,' $(SURVIVORS)/summary.txt); \
	echo "survivor proofs: $$(( $(words $(SURVIVOR_CASES)) - open )) of $(words $(SURVIVOR_CASES)) proven"; \
	test $$open -eq 0 -a $$fault -eq 0

survivor-proofs-fault: $(SURVIVORS)/fault_real/verdict
	@$(survivor_fault_check)

# A verdict file is written whatever the outcome, so that make goes on to the
# next case and the summary sees every case.
$(SURVIVORS)/%/verdict: tests/survivors/%.patch $(SURVIVOR_INPUTS)
	@mkdir -p $(SURVIVORS)
	@tools/survivor_proof.sh $* $< $(SURVIVORS)/$* $(call survivor_steps,$*) \
	  || { mkdir -p $(@D); echo "$*: UNDECIDED, the proof script failed" | tee $@; }
