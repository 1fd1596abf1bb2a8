TILE ?= build/mxu_tile
TILE_LEVEL ?= mxu_tile
TILE_RTL ?= rtl/mxu_clock_gate.sv rtl/mxu_column.sv rtl/mxu_tile_row.sv rtl/mxu_tile.sv
TILE_SDC ?= constraints/mxu_tile_func.sdc constraints/mxu_tile_shift.sdc constraints/mxu_tile_ports.sdc
TILE_COMMON = flow/common.tcl flow/tile/settings.tcl $(TILE_GRADE_SETTINGS) $(TILE_SDC)

TILE_LAYOUT = flow/tile/corners.tcl flow/tile/stage_report.tcl flow/tile/settings.tcl $(TILE_GRADE_SETTINGS) $(TILE_SDC)
TILE_CELL_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_VIEW_SDC ?= constraints/mxu_top_tile_view.sdc
TILE_VIEWS = $(TILE)/views/mxu_tile.lef $(foreach corner,SS TT FF,$(TILE)/views/mxu_tile_$(corner).lib)

.PHONY: tile tile-synth tile-floorplan tile-scan tile-pdn tile-spares tile-place tile-equivalence tile-plan-check tile-ci \
    tile-cts tile-route tile-eco tile-leakage-recovery tile-final tile-gds tile-picture tile-views tile-handoff tile-slice-check \
    tile-pin-check tile-checks tile-signoff
tile: tile-handoff tile-checks
tile-ci: tile-place tile-equivalence tile-plan-check
tile-synth: $(TILE)/1_synth/mxu_tile.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-scan: $(TILE)/3_scan.odb
tile-pdn: $(TILE)/4_pdn.odb
tile-spares: $(TILE)/4_spares.odb
tile-place: $(TILE)/reports/5_place_func.rpt $(TILE)/reports/5_place_shift.rpt
tile-equivalence: $(TILE)/equivalence/proved
tile-plan-check: $(TILE)/reports/plan_check.rpt
tile-cts: $(TILE)/6_cts.odb
tile-route: $(TILE)/7_route.odb
tile-eco: $(TILE)/7_eco.odb
tile-leakage-recovery: $(TILE)/7_leakage.odb
tile-final: $(TILE)/8_final.def
tile-gds: $(TILE)/8_final.gds
tile-picture: $(TILE)/8_final.png
tile-views: $(TILE_VIEWS)
tile-handoff: $(TILE)/8_final.gds $(TILE)/8_final.v $(TILE)/8_final.spef $(TILE)/8_final.sdc $(TILE_VIEWS) \
    $(TILE)/8_final.png
tile-slice-check: $(TILE)/reports/slice_check.rpt
tile-pin-check: $(TILE)/reports/pin_check.rpt
tile-checks: tile-slice-check tile-pin-check

$(TILE)/%: export BUILD = $(TILE)

# SYNTHESIS
$(TILE)/1_synth.inputs: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) tools/check_log.sh $(GRADE_FILES) FORCE
	$(hash_inputs)

$(TILE)/1_synth/mxu_tile.v: $(TILE)/1_synth.inputs
	@mkdir -p $(@D) && rm -rf $(@D)/stages
	$(call synthesis,mxu_tile,$(TILE_RTL),$(firstword $(TILE_SDC)),$(@D))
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

# SPARE CELLS
$(TILE)/4_spares.inputs: $(TILE)/4_pdn.odb flow/tile/spares.tcl flow/spares.tcl flow/tile/slices.tcl \
        $(TILE_COMMON) FORCE
	$(hash_inputs)

$(TILE)/4_spares.odb $(TILE)/reports/4_spares.map &: $(TILE)/4_spares.inputs
	$(call layout,flow/tile/spares.tcl,$(TILE)/logs/4_spares.log)
	@cat $(TILE)/reports/4_spares.rpt

# PLACEMENT
$(TILE)/5_place.inputs: $(TILE)/4_spares.odb flow/tile/place.tcl flow/tile/slices.tcl flow/scan_stitch.tcl \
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
$(TILE)/equivalence.inputs: $(TILE)/5_place.v $(TILE)/1_synth/mxu_tile.v $(TILE_RTL) $(TOOL_HOOKS) FORCE
	$(hash_inputs)

$(TILE)/equivalence/proved: $(TILE)/equivalence.inputs
	@rm -f $@
	$(call equivalence,mxu_tile,$(TILE_RTL),$(TILE)/5_place.v,$(TILE)/1_synth,$(@D))
	@touch $@

# FLOORPLAN AND SCAN TARGETS
$(TILE)/reports/plan_check.rpt: $(TILE)/5_place.def flow/tile/check_plan.tcl flow/tile/settings.tcl $(TILE_GRADE_SETTINGS)
	DEF=$(TILE)/5_place.def REPORT=$@.new $(call layout,flow/tile/check_plan.tcl,$(TILE)/logs/plan_check.log)
	@mv $@.new $@ && cat $@

# CLOCK TREE
$(TILE)/6_cts.inputs: $(TILE)/5_place.odb flow/tile/cts.tcl $(TILE_LAYOUT) FORCE
	$(hash_inputs)

$(TILE)/6_cts.odb: $(TILE)/6_cts.inputs
	$(call layout,flow/tile/cts.tcl,$(TILE)/logs/6_cts.log)
	@cat $(TILE)/reports/6_cts.rpt

# ROUTING
$(TILE)/7_route.inputs: $(TILE)/6_cts.odb flow/tile/route.tcl flow/tile/parasitics.tcl $(TILE_LAYOUT) FORCE
	$(hash_inputs)

$(TILE)/7_route.odb: $(TILE)/7_route.inputs
	$(call layout,flow/tile/route.tcl,$(TILE)/logs/7_route.log)
	@cat $(TILE)/reports/7_route.rpt

# ECO
# What the extracted wires of the routed tile still show is repaired in both
# modes and routed incrementally. The report lists every change.
$(TILE)/7_eco.inputs: $(TILE)/7_route.odb flow/tile/eco.tcl flow/eco.tcl flow/end_slacks.tcl flow/extract.tcl \
        flow/tile/parasitics.tcl $(TILE_LAYOUT) FORCE
	$(hash_inputs)

$(TILE)/7_eco.odb: $(TILE)/7_eco.inputs
	LEF_FILES="$(TILE_CELL_LEF)" $(call layout,flow/tile/eco.tcl,$(TILE)/logs/7_eco.log)
	@grep -v '^\(added\|removed\|resized\|moved\|rerouted\) ' $(TILE)/reports/7_eco.rpt

# LEAKAGE RECOVERY
# Cells move to a higher threshold voltage where every corner and mode keeps
# its margin. The report lists every swap.
$(TILE)/7_leakage.inputs: $(TILE)/7_eco.odb flow/tile/leakage_recovery.tcl flow/leakage_recovery.tcl flow/end_slacks.tcl \
        flow/extract.tcl flow/tile/parasitics.tcl $(TILE_LAYOUT) FORCE
	$(hash_inputs)

$(TILE)/7_leakage.odb: $(TILE)/7_leakage.inputs
	LEF_FILES="$(TILE_CELL_LEF)" $(call layout,flow/tile/leakage_recovery.tcl,$(TILE)/logs/7_leakage.log)
	@grep -v '^swapped ' $(TILE)/reports/7_leakage.rpt

# FINISH
$(TILE)/8_final.inputs: $(TILE)/7_leakage.odb flow/tile/finish.tcl flow/tile/parasitics.tcl $(TILE_LAYOUT) FORCE
	$(hash_inputs)

$(TILE)/8_final.odb $(TILE)/8_final.def $(TILE)/8_final.v $(TILE)/8_final.spef $(TILE)/8_final.sdc &: \
        $(TILE)/8_final.inputs
	ROUTED=7_leakage $(call layout,flow/tile/finish.tcl,$(TILE)/logs/8_final.log)

$(TILE)/8_final.gds: $(TILE)/8_final.def flow/tile/stream.py
	klayout -zz -r flow/tile/stream.py -rd design=mxu_tile -rd def_file=$< -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TILE_CELL_LEF)" \
	    -rd cell_gds="$(TILE_CELL_GDS)" > $(TILE)/logs/8_gds.log 2>&1 || { tail -20 $(TILE)/logs/8_gds.log; exit 1; }

$(TILE)/8_final.png: $(TILE)/8_final.def flow/tile/picture.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/tile/picture.tcl > $(TILE)/logs/8_picture.log 2>&1 \
	    || { tail -20 $(TILE)/logs/8_picture.log; exit 1; }

# TIMING VIEWS AND ABSTRACT
# One session a corner, so that no view takes another corner's delays.
$(TILE)/views.inputs: $(TILE)/8_final.odb $(TILE)/8_final.spef flow/tile/views.tcl $(TILE_VIEW_SDC) \
        $(TILE_LAYOUT) FORCE
	$(hash_inputs)

$(TILE_VIEWS) &: $(TILE)/views.inputs
	@mkdir -p $(TILE)/views
	CORNER=SS VIEW_SDC=$(TILE_VIEW_SDC) $(call layout,flow/tile/views.tcl,$(TILE)/logs/views_SS.log)
	CORNER=TT VIEW_SDC=$(TILE_VIEW_SDC) $(call layout,flow/tile/views.tcl,$(TILE)/logs/views_TT.log)
	CORNER=FF VIEW_SDC=$(TILE_VIEW_SDC) $(call layout,flow/tile/views.tcl,$(TILE)/logs/views_FF.log)

# SLICE AND PIN CHECKS
$(TILE)/reports/slice_check.rpt: $(TILE)/8_final.def flow/tile/check_slices.tcl flow/tile/slices.tcl \
        flow/tile/settings.tcl $(TILE_GRADE_SETTINGS)
	DEF=$< REPORT=$@.new $(call layout,flow/tile/check_slices.tcl,$(TILE)/logs/slice_check.log)
	@mv $@.new $@ && cat $@

$(TILE)/reports/pin_check.rpt: $(TILE)/8_final.def $(TILE)/views/mxu_tile.lef flow/tile/check_pins.tcl \
        flow/tile/settings.tcl $(TILE_GRADE_SETTINGS)
	DEF=$< LEF=$(TILE)/views/mxu_tile.lef REPORT=$@.new $(call layout,flow/tile/check_pins.tcl,$(TILE)/logs/pin_check.log)
	@mv $@.new $@ && cat $@

# SIGN-OFF
tile-signoff: tile-handoff
	signoff run signoff/$(TILE_LEVEL).toml -j $(THREADS) --out $(TILE)/signoff $(SIGNOFF_FLAGS)
