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

# $(1) verdict of the planted fault, $(2) name of the set
survivor_fault_check = if grep -q ': NOT PROVEN (differs),' $(1); then \
    echo "$(2): a real fault detected"; \
  else \
    echo "$(2): a real fault NOT DETECTED"; false; \
  fi

.PHONY: survivor-proofs survivor-proofs-fault
.NOTPARALLEL: survivor-proofs survivor-proofs-fault

survivor-proofs: $(SURVIVOR_VERDICTS) $(SURVIVORS)/fault_real/verdict
	@cat $(SURVIVOR_VERDICTS) > $(SURVIVORS)/summary.txt
	@cat $(SURVIVORS)/summary.txt
	@fault=0; $(call survivor_fault_check,$(SURVIVORS)/fault_real/verdict,survivor proofs) || fault=1; \
	open=$$(grep -cv ': PROVEN,' $(SURVIVORS)/summary.txt); \
	echo "survivor proofs: $$(( $(words $(SURVIVOR_CASES)) - open )) of $(words $(SURVIVOR_CASES)) proven"; \
	test $$open -eq 0 -a $$fault -eq 0

survivor-proofs-fault: $(SURVIVORS)/fault_real/verdict
	@$(call survivor_fault_check,$(SURVIVORS)/fault_real/verdict,survivor proofs)

# A verdict file is written whatever the outcome, so that make goes on to the
# next case and the summary sees every case.
$(SURVIVORS)/%/verdict: tests/survivors/%.patch $(SURVIVOR_INPUTS)
	@mkdir -p $(SURVIVORS)
	@tools/survivor_proof.sh $* $< $(SURVIVORS)/$* $(call survivor_steps,$*) \
	  || { mkdir -p $(@D); echo "$*: UNDECIDED, the proof script failed" | tee $@; }

# MUTANT SURVIVORS AT THE TILE'S PORTS
# The tile's cases plant a survivor of the tile's mutant draws in the one
# column that the draw names, through a parameter that only that column sets,
# and hold the copy to the unpatched tile with scan_en at 0 and rst_n low for
# the 32 ticks of the reset step. GRADE=1g2 runs them with the grade's defines
# in a folder of its own. tile_fault_real opens the upper half's gate of
# column 15 outside a group, which changes dr_word.
TILE_SURVIVORS = build/survivors_$(TILE_LEVEL)
TILE_SURVIVOR_CASES = tile_gate_reset_1 tile_gate_changes_shift_1 tile_gate_changes_1 tile_high_changes_1 \
    tile_carry_bit16_0
TILE_SURVIVOR_STEPS = matched reset
TILE_SURVIVOR_RTL = rtl/mxu_clock_gate.sv rtl/mxu_multiplier.sv rtl/mxu_column.sv rtl/mxu_tile_row.sv rtl/mxu_tile.sv
TILE_SURVIVOR_INPUTS = tools/survivor_proof.sh $(TILE_SURVIVOR_RTL) $(GRADE_FILES)
TILE_SURVIVOR_VERDICTS = $(addprefix $(TILE_SURVIVORS)/,$(addsuffix /verdict,$(TILE_SURVIVOR_CASES)))

.PHONY: survivor-proofs-tile survivor-proofs-tile-fault
.NOTPARALLEL: survivor-proofs-tile survivor-proofs-tile-fault

survivor-proofs-tile: $(TILE_SURVIVOR_VERDICTS) $(TILE_SURVIVORS)/tile_fault_real/verdict
	@cat $(TILE_SURVIVOR_VERDICTS) > $(TILE_SURVIVORS)/summary.txt
	@cat $(TILE_SURVIVORS)/summary.txt
	@fault=0; $(call survivor_fault_check,$(TILE_SURVIVORS)/tile_fault_real/verdict,tile survivor proofs) || fault=1; \
	open=$$(grep -cv ': PROVEN,' $(TILE_SURVIVORS)/summary.txt); \
	echo "tile survivor proofs: $$(( $(words $(TILE_SURVIVOR_CASES)) - open )) of $(words $(TILE_SURVIVOR_CASES)) proven"; \
	test $$open -eq 0 -a $$fault -eq 0

survivor-proofs-tile-fault: $(TILE_SURVIVORS)/tile_fault_real/verdict
	@$(call survivor_fault_check,$(TILE_SURVIVORS)/tile_fault_real/verdict,tile survivor proofs)

$(TILE_SURVIVORS)/%/verdict: tests/survivors/%.patch $(TILE_SURVIVOR_INPUTS)
	@mkdir -p $(TILE_SURVIVORS)
	@SURVIVOR_LEVEL=tile SURVIVOR_DEFINES="$(RTL_DEFINES)" \
	  tools/survivor_proof.sh $* $< $(TILE_SURVIVORS)/$* $(TILE_SURVIVOR_STEPS) \
	  || { mkdir -p $(@D); echo "$*: UNDECIDED, the proof script failed" | tee $@; }
