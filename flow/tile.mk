TILE = build/mxu_tile
TILE_RTL = rtl/mxu_clock_gate.sv rtl/mxu_column.sv rtl/mxu_tile_row.sv rtl/mxu_tile.sv
TILE_SDC = constraints/mxu_tile_func.sdc constraints/mxu_tile_shift.sdc constraints/mxu_tile_ports.sdc
TILE_COMMON = flow/common.tcl flow/tile/settings.tcl $(TILE_SDC)

.PHONY: tile tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-eqcheck tile-plan-check tile-ci
tile: tile-place
tile-ci: tile-place tile-eqcheck tile-plan-check
tile-synth: $(TILE)/1_synth/mxu_tile.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-scan: $(TILE)/3_scan.odb
tile-pdn: $(TILE)/4_pdn.odb
tile-place: $(TILE)/reports/5_place_func.rpt $(TILE)/reports/5_place_shift.rpt
tile-eqcheck: $(TILE)/eqcheck/proved
tile-plan-check: $(TILE)/reports/plan_check.rpt

$(TILE)/%: export BUILD = $(TILE)

# SYNTHESIS
$(TILE)/1_synth.inputs: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) tools/check_log.sh FORCE
	$(hash_inputs)

$(TILE)/1_synth/mxu_tile.v: $(TILE)/1_synth.inputs
	@mkdir -p $(@D) && rm -rf $(@D)/stages
	$(call synthesis,mxu_tile,$(TILE_RTL),constraints/mxu_tile_func.sdc,$(@D))
	@cat $(@D)/synth_summary.rpt

# FLOORPLAN
$(TILE)/2_floorplan.inputs: $(TILE)/1_synth/mxu_tile.v flow/tile/floorplan.tcl flow/tile/slices.tcl \
        flow/scan_twin.tcl $(TILE_COMMON) FORCE
	$(hash_inputs)

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.inputs
	@mkdir -p $(TILE)/logs $(TILE)/reports
	$(call layout,flow/tile/floorplan.tcl,$(TILE)/logs/2_floorplan.log)
	@cat $(TILE)/reports/2_floorplan.rpt

# SCAN SWAP
$(TILE)/3_scan.inputs: $(TILE)/2_floorplan.odb flow/scan_swap.tcl flow/scan_twin.tcl $(TILE_COMMON) FORCE
	$(hash_inputs)

$(TILE)/3_scan.odb: $(TILE)/3_scan.inputs
	$(call layout,flow/scan_swap.tcl,$(TILE)/logs/3_scan.log)
	@cat $(TILE)/reports/3_scan.rpt

# POWER GRID
$(TILE)/4_pdn.inputs: $(TILE)/3_scan.odb flow/tile/pdn.tcl $(TILE_COMMON) FORCE
	$(hash_inputs)

$(TILE)/4_pdn.odb: $(TILE)/4_pdn.inputs
	$(call layout,flow/tile/pdn.tcl,$(TILE)/logs/4_pdn.log)

# PLACEMENT
$(TILE)/5_place.inputs: $(TILE)/4_pdn.odb flow/tile/place.tcl flow/tile/slices.tcl flow/scan_stitch.tcl \
        $(TILE_COMMON) FORCE
	$(hash_inputs)

$(TILE)/5_place.odb $(TILE)/5_place.def $(TILE)/5_place.v &: $(TILE)/5_place.inputs
	$(call layout,flow/tile/place.tcl,$(TILE)/logs/5_place.log)
	@cat $(TILE)/reports/scan_chains.rpt

$(TILE)/5_place_reports.inputs: $(TILE)/5_place.odb flow/tile/report.tcl $(TILE_COMMON) FORCE
	$(hash_inputs)

$(TILE)/reports/5_place_%.rpt: $(TILE)/5_place_reports.inputs
	MODE=$* $(call layout,flow/tile/report.tcl,$(TILE)/logs/5_place_$*.log)
	@cat $@

# EQUIVALENCE
$(TILE)/eqcheck.inputs: $(TILE)/5_place.v $(TILE)/1_synth/mxu_tile.v $(TILE_RTL) $(TOOL_HOOKS) FORCE
	$(hash_inputs)

$(TILE)/eqcheck/proved: $(TILE)/eqcheck.inputs
	@rm -f $@
	$(call equivalence,mxu_tile,$(TILE_RTL),$(TILE)/5_place.v,$(TILE)/1_synth,$(@D))
	@touch $@

# FLOORPLAN AND SCAN TARGETS
$(TILE)/reports/plan_check.rpt: $(TILE)/5_place.def flow/tile/check_plan.tcl flow/tile/settings.tcl
	DEF=$(TILE)/5_place.def REPORT=$@.new $(call layout,flow/tile/check_plan.tcl,$(TILE)/logs/plan_check.log)
	@mv $@.new $@ && cat $@
