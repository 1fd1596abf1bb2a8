TOP = build/mxu_top
TOP_RTL = rtl/mxu_clock_gate.sv rtl/mxu_sync.sv rtl/mxu_reset_sync.sv rtl/mxu_sram_256x128.sv \
    rtl/mxu_sram_256x32.sv rtl/mxu_fill.sv rtl/mxu_regs.sv rtl/mxu_reg_bridge.sv rtl/mxu_cmd.sv \
    rtl/mxu_load.sv rtl/mxu_seq.sv rtl/mxu_feed.sv rtl/mxu_drain.sv rtl/mxu_top.sv
TOP_SDC = constraints/mxu_top_func.sdc constraints/mxu_top_shift.sdc constraints/mxu_top_ports.sdc
TOP_COMMON = flow/common.tcl flow/top/common.tcl flow/top/settings.tcl $(TOP_SDC)

# The tile's timing views and abstract come from its placed database, so they
# are placement-stage estimates until the tile is routed.
TILE_DATABASE ?= build/mxu_tile/5_place.odb
TILE_VIEWS = $(TOP)/tile_views
TILE_VIEW_FILES = $(TILE_VIEWS)/mxu_tile_SS.lib $(TILE_VIEWS)/mxu_tile_TT.lib \
    $(TILE_VIEWS)/mxu_tile_FF.lib $(TILE_VIEWS)/mxu_tile.lef

.PHONY: top top-views top-synth top-floorplan top-scan top-pdn top-place top-timing top-flat top-picture \
    top-plan-check top-ci
top: top-place top-timing top-flat
top-ci: top-place top-timing top-plan-check
top-views: $(TILE_VIEW_FILES)
top-synth: $(TOP)/1_synth/mxu_top.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-pdn: $(TOP)/4_pdn.odb
top-place: $(TOP)/5_place.def
top-timing: $(TOP)/reports/5_place_func.rpt $(TOP)/reports/5_place_shift.rpt
top-flat: $(TOP)/reports/5_place_flat.rpt
top-picture: $(TOP)/5_place.png
top-plan-check: $(TOP)/reports/plan_check.rpt

$(TOP)/%: export BUILD = $(TOP)
$(TOP)/%: export TILE_VIEWS := $(TILE_VIEWS)

# TILE VIEWS
# One session a corner, so that no view takes another corner's delays.
$(TOP)/tile_views.inputs: $(TILE_DATABASE) flow/top/tile_view.tcl constraints/mxu_top_tile_view.sdc FORCE
	$(hash_inputs)

$(TILE_VIEW_FILES) &: $(TOP)/tile_views.inputs
	@mkdir -p $(TILE_VIEWS) $(TOP)/logs
	CORNER=SS TILE_DB=$(TILE_DATABASE) VIEWS=$(TILE_VIEWS) $(call layout,flow/top/tile_view.tcl,$(TOP)/logs/tile_view_SS.log)
	CORNER=TT TILE_DB=$(TILE_DATABASE) VIEWS=$(TILE_VIEWS) $(call layout,flow/top/tile_view.tcl,$(TOP)/logs/tile_view_TT.log)
	CORNER=FF TILE_DB=$(TILE_DATABASE) VIEWS=$(TILE_VIEWS) $(call layout,flow/top/tile_view.tcl,$(TOP)/logs/tile_view_FF.log)

# SYNTHESIS
$(TOP)/1_synth.inputs: $(TOP_RTL) $(TOP_SDC) tools/top/synth.tcl $(TILE_VIEWS)/mxu_tile_SS.lib \
        tools/check_log.sh FORCE
	$(hash_inputs)

$(TOP)/1_synth/mxu_top.v: SYNTH_SCRIPT = tools/top/synth.tcl
$(TOP)/1_synth/mxu_top.v: export TILE_LIB = $(TILE_VIEWS)/mxu_tile_SS.lib
$(TOP)/1_synth/mxu_top.v: $(TOP)/1_synth.inputs
	@mkdir -p $(@D) && rm -rf $(@D)/stages
	$(call synthesis,mxu_top,$(TOP_RTL),constraints/mxu_top_func.sdc,$(@D))
	@cat $(@D)/synth_summary.rpt

# FLOORPLAN
$(TOP)/2_floorplan.inputs: $(TOP)/1_synth/mxu_top.v $(TILE_VIEW_FILES) flow/top/floorplan.tcl \
        flow/scan_twin.tcl $(TOP_COMMON) FORCE
	$(hash_inputs)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(call layout,flow/top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)
	@cat $(TOP)/reports/2_floorplan.rpt

# SCAN SWAP
$(TOP)/3_scan.inputs: $(TOP)/2_floorplan.odb flow/top/scan.tcl flow/scan_swap.tcl flow/scan_twin.tcl \
        $(TOP_COMMON) FORCE
	$(hash_inputs)

$(TOP)/3_scan.odb: $(TOP)/3_scan.inputs
	$(call layout,flow/top/scan.tcl,$(TOP)/logs/3_scan.log)
	@cat $(TOP)/reports/3_scan.rpt

# POWER GRID
$(TOP)/4_pdn.inputs: $(TOP)/3_scan.odb flow/top/pdn.tcl $(TOP_COMMON) FORCE
	$(hash_inputs)

$(TOP)/4_pdn.odb $(TOP)/4_pdn.def &: $(TOP)/4_pdn.inputs
	$(call layout,flow/top/pdn.tcl,$(TOP)/logs/4_pdn.log)

# PLACEMENT
$(TOP)/5_place.inputs: $(TOP)/4_pdn.odb flow/top/place.tcl flow/scan_stitch.tcl $(TOP_COMMON) FORCE
	$(hash_inputs)

$(TOP)/5_place.odb $(TOP)/5_place.def $(TOP)/5_place.v &: $(TOP)/5_place.inputs
	$(call layout,flow/top/place.tcl,$(TOP)/logs/5_place.log)
	@cat $(TOP)/reports/scan_chains.rpt

# TIMING
$(TOP)/5_place_reports.inputs: $(TOP)/5_place.odb flow/top/report.tcl $(TOP_COMMON) FORCE
	$(hash_inputs)

$(TOP)/reports/5_place_%.rpt: $(TOP)/5_place_reports.inputs
	MODE=$* $(call layout,flow/top/report.tcl,$(TOP)/logs/5_place_$*.log)
	@cat $@

# PICTURE
$(TOP)/5_place.png: $(TOP)/5_place.def flow/top/picture.tcl
	DEF=$< IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/top/picture.tcl \
	    > $(TOP)/logs/picture.log 2>&1 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

# FLAT TIMING
# Both netlists at once, with the tile's placement parasitics under each of
# its instances.
TILE_NETLIST ?= $(patsubst %.odb,%.v,$(TILE_DATABASE))

$(TOP)/5_place_flat.inputs: $(TOP)/5_place.odb $(TILE_NETLIST) $(TILE_VIEW_FILES) flow/top/flat_timing.tcl \
        $(TOP_COMMON) FORCE
	$(hash_inputs)

$(TOP)/reports/5_place_flat.rpt: $(TOP)/5_place_flat.inputs
	TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_VIEWS)/mxu_tile_SS.spef \
	    $(call layout,flow/top/flat_timing.tcl,$(TOP)/logs/5_place_flat.log)
	@cat $@

# FLOORPLAN AND SCAN TARGETS
$(TOP)/reports/plan_check.rpt: $(TOP)/4_pdn.def $(TOP)/5_place.def $(TILE_VIEWS)/mxu_tile.lef \
        flow/top/check_plan.tcl flow/top/settings.tcl
	@rm -f $@.new
	START_DEF=$(TOP)/4_pdn.def REPORT=$@.new $(call layout,flow/top/check_plan.tcl,$(TOP)/logs/plan_check_start.log)
	DEF=$(TOP)/5_place.def REPORT=$@.new $(call layout,flow/top/check_plan.tcl,$(TOP)/logs/plan_check.log)
	@mv $@.new $@ && cat $@
