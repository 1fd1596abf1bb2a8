# SCAN SHIFT AND FOUR-STATE RESET CHECKS
# The netlists default to the placed ones. For the routed ones, set
# CHECK_TILE_NETLIST and CHECK_TOP_NETLIST on the command line.
CHECKS ?= build/checks
CHECK_TILE_NETLIST ?= $(TILE)/5_place.v
CHECK_TOP_NETLIST ?= $(TOP)/5_place.v
CHECK_TILE_CHAINS ?= $(TILE)/reports/scan_chains.rpt
CHECK_TOP_CHAINS ?= $(TOP)/reports/scan_chains.rpt
CHECK_THREADS ?= 2
CHECK_PACKAGE ?= rtl/mxu_release_pkg.sv
CHECK_DEFINES = $(foreach name,$(RTL_DEFINES),+define+$(name))

CHECK_SIM = poppy sim -f tools/checks/cells.f -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS)

# The kit's cell models are RVT only. LVT and SLVT cells have the same
# functions, so the simulated copy of a netlist names their RVT twins.
# $(call check_copy,NETLIST,COPY)
check_copy = sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)S?L /\1R /' $(1) > $(2)

# $(call scan_tile_run,TILE NETLIST,FOLDER)
scan_tile_run = rm -rf $(2) && mkdir -p $(2) && \
    $(call check_copy,$(1),$(2)/mxu_tile.v) && \
    tclsh tests/scan/chain_plan.tcl $(2) $(CHECK_TILE_CHAINS) $(2)/mxu_tile.v > $(2)/plan.log && \
    $(CHECK_SIM) --top tile_scan_tb +incdir+$(2) -f $(2)/chains.args $(2)/mxu_tile.v \
        tests/scan/scan_chain_check.sv tests/scan/tile_scan_tb.sv > $(2)/sim.log 2>&1

# $(call scan_top_run,TILE NETLIST,TOP NETLIST,FOLDER)
scan_top_run = rm -rf $(3) && mkdir -p $(3) && \
    $(call check_copy,$(1),$(3)/mxu_tile.v) && $(call check_copy,$(2),$(3)/mxu_top.v) && \
    tclsh tests/scan/chain_plan.tcl $(3) $(CHECK_TILE_CHAINS) $(3)/mxu_tile.v $(CHECK_TOP_CHAINS) \
        $(3)/mxu_top.v > $(3)/plan.log && \
    $(CHECK_SIM) --top top_scan_tb +incdir+$(3) -f $(3)/chains.args $(3)/mxu_tile.v $(3)/mxu_top.v \
        tests/scan/scan_chain_check.sv tests/scan/top_scan_tb.sv > $(3)/sim.log 2>&1

# $(call reset_top_run,TILE NETLIST,TOP NETLIST,FOLDER)
reset_top_run = rm -rf $(3) && mkdir -p $(3) && \
    $(call check_copy,$(1),$(3)/mxu_tile.v) && $(call check_copy,$(2),$(3)/mxu_top.v) && \
    $(CHECK_SIM) --top top_reset_tb $(CHECK_DEFINES) $(CHECK_PACKAGE) $(3)/mxu_tile.v $(3)/mxu_top.v \
        tests/reset/top_reset_tb.sv > $(3)/sim.log 2>&1

# A check passes when the simulator exits 0 and the bench prints its pass
# line and no failure. The verdict is the last line.
# $(call check_verdict,FOLDER,BENCH WORD)
check_verdict = status=$$?; \
    if [ $$status -eq 0 ] && grep -q '^$(2) PASS' $(1)/sim.log && ! grep -q '$(2) FAIL' $(1)/sim.log; then \
      echo "$@: pass, $$(grep -m 1 '^$(2) PASS' $(1)/sim.log)"; \
    else \
      grep -v '^\s*$$' $(1)/sim.log 2>/dev/null | tail -n 12; \
      echo "$@: FAIL (exit $$status), see $(1)/sim.log"; exit 1; \
    fi

.PHONY: checks check-scan-tile check-scan-top check-reset-top check-faults

checks: check-scan-tile check-scan-top check-reset-top

# SCAN SHIFT
check-scan-tile: $(CHECK_TILE_NETLIST)
	@$(call scan_tile_run,$(CHECK_TILE_NETLIST),$(CHECKS)/scan_tile); \
	  $(call check_verdict,$(CHECKS)/scan_tile,SCAN)

check-scan-top: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@$(call scan_top_run,$(CHECK_TILE_NETLIST),$(CHECK_TOP_NETLIST),$(CHECKS)/scan_top); \
	  $(call check_verdict,$(CHECKS)/scan_top,SCAN)

# FOUR-STATE RESET
check-reset-top: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@$(call reset_top_run,$(CHECK_TILE_NETLIST),$(CHECK_TOP_NETLIST),$(CHECKS)/reset_top); \
	  $(call check_verdict,$(CHECKS)/reset_top,RESET)

# BROKEN COPIES
# Each check runs once on a copy of its netlist with the fault that its case
# file describes, and must fail there with its own verdict.
FAULTS = $(CHECKS)/faults

# $(call fault_verdict,NAME,FOLDER,BENCH WORD)
fault_verdict = status=$$?; \
    if [ $$status -ne 0 ] && grep -q '$(3) FAIL' $(2)/sim.log; then \
      echo "$(1): detected, $$(grep -m 1 -o '$(3) FAIL.*' $(2)/sim.log)"; \
    else \
      echo "$(1): NOT DETECTED (exit $$status), see $(2)/sim.log"; exit 1; \
    fi

check-faults: $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@mkdir -p $(FAULTS)
	@tclsh tests/scan/swap_scan.tcl $(CHECK_TILE_NETLIST) tests/cases/scan_swap_tile.txt \
	    $(FAULTS)/mxu_tile_swapped.v > $(FAULTS)/mxu_tile_swapped.log
	@$(call scan_tile_run,$(FAULTS)/mxu_tile_swapped.v,$(FAULTS)/scan_tile); \
	  $(call fault_verdict,tile scan inputs swapped,$(FAULTS)/scan_tile,SCAN)
	@tclsh tests/scan/swap_scan.tcl $(CHECK_TOP_NETLIST) tests/cases/scan_swap_top.txt \
	    $(FAULTS)/mxu_top_swapped.v > $(FAULTS)/mxu_top_swapped.log
	@$(call scan_top_run,$(CHECK_TILE_NETLIST),$(FAULTS)/mxu_top_swapped.v,$(FAULTS)/scan_top); \
	  $(call fault_verdict,top scan inputs swapped,$(FAULTS)/scan_top,SCAN)
	@tclsh tests/reset/break_reset.tcl $(CHECK_TOP_NETLIST) tests/cases/reset_break_top.txt \
	    $(FAULTS)/mxu_top_reset.v > $(FAULTS)/mxu_top_reset.log
	@$(call reset_top_run,$(CHECK_TILE_NETLIST),$(FAULTS)/mxu_top_reset.v,$(FAULTS)/reset_top); \
	  $(call fault_verdict,top control flop without reset,$(FAULTS)/reset_top,RESET)
	@echo "$@: pass, every fault detected"
