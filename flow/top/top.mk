TOP ?= build/mxu_top
TOP_LEVEL ?= mxu_top
TOP_RTL ?= rtl/mxu_release_pkg.sv rtl/mxu_clock_gate.sv rtl/mxu_sync.sv rtl/mxu_reset_sync.sv \
    rtl/mxu_sram_256x128.sv rtl/mxu_sram_256x32.sv rtl/mxu_fill.sv rtl/mxu_revision_bit.sv rtl/mxu_regs.sv \
    rtl/mxu_reg_bridge.sv rtl/mxu_cmd.sv rtl/mxu_load.sv rtl/mxu_seq.sv rtl/mxu_feed.sv rtl/mxu_drain.sv \
    rtl/mxu_top.sv
TOP_SDC ?= constraints/mxu_top_func.sdc constraints/mxu_top_shift.sdc constraints/mxu_top_ports.sdc
TOP_COMMON = flow/common.tcl flow/top/common.tcl flow/top/settings.tcl $(TOP_GRADE_SETTINGS) $(TOP_SDC)

# The tile's timing views, abstract, netlist and parasitics are those of the
# routed tile, which its own flow writes. With TILE_STAGE=placed they are
# placement-stage estimates instead, written here from the placed tile, so
# that the top can start before the tile is routed. The top is laid out and
# signed off with one set of views, since sign-off holds the layout to the
# abstract that it was made with.
TILE_STAGE ?= routed
ifeq ($(TILE_STAGE),placed)
TILE_DATABASE ?= $(TILE)/5_place.odb
TOP_TILE_VIEWS = $(TOP)/tile_views
TILE_NETLIST ?= $(patsubst %.odb,%.v,$(TILE_DATABASE))
TILE_SPEF = $(TOP_TILE_VIEWS)/mxu_tile_SS.spef
else
TOP_TILE_VIEWS = $(TILE)/views
TILE_NETLIST = $(TILE)/8_final.v
TILE_SPEF = $(TILE)/8_final.spef
endif
TILE_GDS = $(TILE)/8_final.gds
TILE_VIEW_FILES = $(TOP_TILE_VIEWS)/mxu_tile_SS.lib $(TOP_TILE_VIEWS)/mxu_tile_TT.lib \
    $(TOP_TILE_VIEWS)/mxu_tile_FF.lib $(TOP_TILE_VIEWS)/mxu_tile.lef

.PHONY: top top-views top-synth top-floorplan top-scan top-pdn top-spares top-place top-timing top-flat top-picture \
    top-plan-check top-ci top-cts top-route top-eco top-final top-gds top-final-timing top-handoff top-signoff
top: top-handoff top-timing top-flat
top-ci: top-place top-timing top-plan-check
top-views: $(TILE_VIEW_FILES)
top-synth: $(TOP)/1_synth/mxu_top.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-pdn: $(TOP)/4_pdn.odb
top-spares: $(TOP)/4_spares.odb
top-place: $(TOP)/5_place.def
top-timing: $(TOP)/reports/5_place_func.rpt $(TOP)/reports/5_place_shift.rpt
top-flat: $(TOP)/reports/5_place_flat.rpt
top-picture: $(TOP)/5_place.png

$(TOP)/%: export BUILD = $(TOP)
$(TOP)/%: export TILE_VIEWS := $(TOP_TILE_VIEWS)

# TILE VIEWS
# One session a corner, so that no view takes another corner's delays.
ifeq ($(TILE_STAGE),placed)
$(TOP)/tile_views.inputs: $(TILE_DATABASE) flow/top/tile_view.tcl $(TILE_VIEW_SDC) FORCE
	$(hash_inputs)

$(TILE_VIEW_FILES) &: $(TOP)/tile_views.inputs
	@mkdir -p $(TOP_TILE_VIEWS) $(TOP)/logs
	VIEW_SDC=$(TILE_VIEW_SDC) CORNER=SS TILE_DB=$(TILE_DATABASE) VIEWS=$(TOP_TILE_VIEWS) $(call layout,flow/top/tile_view.tcl,$(TOP)/logs/tile_view_SS.log)
	VIEW_SDC=$(TILE_VIEW_SDC) CORNER=TT TILE_DB=$(TILE_DATABASE) VIEWS=$(TOP_TILE_VIEWS) $(call layout,flow/top/tile_view.tcl,$(TOP)/logs/tile_view_TT.log)
	VIEW_SDC=$(TILE_VIEW_SDC) CORNER=FF TILE_DB=$(TILE_DATABASE) VIEWS=$(TOP_TILE_VIEWS) $(call layout,flow/top/tile_view.tcl,$(TOP)/logs/tile_view_FF.log)
endif

# SYNTHESIS
$(TOP)/1_synth.inputs: $(TOP_RTL) $(TOP_SDC) tools/top/synth.tcl $(TOP_TILE_VIEWS)/mxu_tile_SS.lib \
        tools/check_log.sh $(GRADE_FILES) FORCE
	$(hash_inputs)

$(TOP)/1_synth/mxu_top.v: private SYNTH_SCRIPT = tools/top/synth.tcl
$(TOP)/1_synth/mxu_top.v: private export TILE_LIB = $(TOP_TILE_VIEWS)/mxu_tile_SS.lib
$(TOP)/1_synth/mxu_top.v: $(TOP)/1_synth.inputs
	@mkdir -p $(@D) && rm -rf $(@D)/stages
	$(call synthesis,mxu_top,$(TOP_RTL),$(firstword $(TOP_SDC)),$(@D))
	@cat $(@D)/synth_summary.rpt

# FLOORPLAN
$(TOP)/2_floorplan.inputs: $(TOP)/1_synth/mxu_top.v $(TILE_VIEW_FILES) flow/top/floorplan.tcl \
        flow/scan_twin.tcl $(TOP_COMMON) $(wildcard runs/release_1_4*_mxu_top.pins) FORCE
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

# SPARE CELLS
$(TOP)/4_spares.inputs: $(TOP)/4_pdn.odb flow/top/spares.tcl flow/spares.tcl $(TOP_COMMON) FORCE
	$(hash_inputs)

$(TOP)/4_spares.odb $(TOP)/reports/4_spares.map &: $(TOP)/4_spares.inputs
	$(call layout,flow/top/spares.tcl,$(TOP)/logs/4_spares.log)
	@cat $(TOP)/reports/4_spares.rpt

# PLACEMENT
$(TOP)/5_place.inputs: $(TOP)/4_spares.odb flow/top/place.tcl flow/scan_stitch.tcl $(TOP_COMMON) FORCE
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
$(TOP)/5_place_flat.inputs: $(TOP)/5_place.odb $(TILE_NETLIST) $(TILE_VIEW_FILES) flow/top/flat_timing.tcl \
        $(TOP_COMMON) FORCE
	$(hash_inputs)

$(TOP)/reports/5_place_flat.rpt: $(TOP)/5_place_flat.inputs
	TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) \
	    $(call layout,flow/top/flat_timing.tcl,$(TOP)/logs/5_place_flat.log)
	@cat $@

# FLOORPLAN AND SCAN TARGETS
$(TOP)/reports/plan_check.rpt: $(TOP)/4_pdn.def $(TOP)/5_place.def $(TOP_TILE_VIEWS)/mxu_tile.lef \
        flow/top/check_plan.tcl flow/top/settings.tcl $(TOP_GRADE_SETTINGS)
	@rm -f $@.new
	START_DEF=$(TOP)/4_pdn.def REPORT=$@.new $(call layout,flow/top/check_plan.tcl,$(TOP)/logs/plan_check_start.log)
	DEF=$(TOP)/5_place.def REPORT=$@.new $(call layout,flow/top/check_plan.tcl,$(TOP)/logs/plan_check.log)
	@mv $@.new $@ && cat $@

# The check runs once more on a copy of the placed DEF with one stage 1 flop
# moved 20 um east, where it must fail.
top-plan-check: $(TOP)/reports/plan_check.rpt $(TOP)/reports/plan_check_moved.rpt
	@tail -n 1 $(TOP)/reports/plan_check_moved.rpt

$(TOP)/reports/plan_check_moved.rpt: $(TOP)/5_place.def $(TOP_TILE_VIEWS)/mxu_tile.lef flow/top/check_plan.tcl \
        flow/top/settings.tcl $(TOP_GRADE_SETTINGS)
	@awk '!moved && /^ *- u_fill_south\.fill_q/ && match($$0, /\( [0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    $$0 = substr($$0, 1, RSTART + 1) (x + 20000) substr($$0, RSTART + RLENGTH - 1); moved = 1 } 1' \
	    $(TOP)/5_place.def > $(TOP)/5_place_moved.def
	@rm -f $@.new
	@if (DEF=$(TOP)/5_place_moved.def REPORT=$@.new \
	    $(call layout,flow/top/check_plan.tcl,$(TOP)/logs/plan_check_moved.log)) > /dev/null; then \
	  cat $@.new; echo "plan check: a moved stage 1 flop NOT DETECTED"; exit 1; \
	elif grep -q '^FAIL  fill stage 1 at its pins' $@.new; then \
	  echo "plan check: a moved stage 1 flop detected, $$(grep -m 1 '^FAIL' $@.new)" >> $@.new; mv $@.new $@; \
	else \
	  tail -n 5 $(TOP)/logs/plan_check_moved.log; echo "plan check: the moved case did not run"; exit 1; \
	fi

# LAYOUT FROM THE CLOCK TREE ON
TOP_LAYOUT = flow/top/corners.tcl flow/top/stage_report.tcl flow/top/settings.tcl $(TOP_GRADE_SETTINGS) $(TOP_SDC) $(TILE_VIEW_FILES)
TOP_CELL_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
TOP_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

top-cts: $(TOP)/6_cts.odb
top-route: $(TOP)/7_route.odb
top-eco: $(TOP)/7_eco.odb
top-final: $(TOP)/8_final.def
top-gds: $(TOP)/8_final.gds
top-final-timing: $(TOP)/reports/8_final_func.rpt $(TOP)/reports/8_final_shift.rpt
top-handoff: $(TOP)/8_final.gds $(TOP)/8_final.v $(TOP)/8_final.spef $(TOP)/8_final.sdc $(TOP)/8_final.png \
    runs/$(TOP_LEVEL).png top-final-timing

# CLOCK TREE
# The tree and the repairs of functional mode, then those of the reset paths
# that only shift mode times.
$(TOP)/6_cts.inputs: $(TOP)/5_place.odb flow/top/cts.tcl flow/top/repair_shift.tcl $(wildcard tools/top/cts.tcl) \
        $(TOP_LAYOUT) FORCE
	$(hash_inputs)

$(TOP)/6_cts.odb: $(TOP)/6_cts.inputs
	$(call layout,flow/top/cts.tcl,$(TOP)/logs/6_cts.log)
	$(call layout,flow/top/repair_shift.tcl,$(TOP)/logs/6_cts_shift.log)
	@cat $(TOP)/reports/6_cts.rpt $(TOP)/reports/6_cts_shift.rpt

# ROUTING
$(TOP)/7_route.inputs: $(TOP)/6_cts.odb flow/top/route.tcl flow/top/parasitics.tcl $(wildcard tools/top/route.tcl) \
        $(TOP_LAYOUT) FORCE
	$(hash_inputs)

$(TOP)/7_route.odb: $(TOP)/7_route.inputs
	$(call layout,flow/top/route.tcl,$(TOP)/logs/7_route.log)
	@cat $(TOP)/reports/7_route.rpt

# ECO
# What the extracted wires of the routed top still show is repaired in both
# modes and routed incrementally. The report lists every change.
$(TOP)/7_eco.inputs: $(TOP)/7_route.odb flow/top/eco.tcl flow/eco.tcl flow/end_slacks.tcl flow/extract.tcl \
        flow/top/parasitics.tcl $(wildcard tools/top/detailed_route.tcl) $(TOP_LAYOUT) FORCE
	$(hash_inputs)

$(TOP)/7_eco.odb: $(TOP)/7_eco.inputs
	LEF_FILES="$(TOP_CELL_LEF) $(TOP_TILE_VIEWS)/mxu_tile.lef" \
	    $(call layout,flow/top/eco.tcl,$(TOP)/logs/7_eco.log)
	@grep -v '^\(added\|removed\|resized\|moved\|rerouted\) ' $(TOP)/reports/7_eco.rpt

# FINISH
$(TOP)/8_final.inputs: $(TOP)/7_eco.odb flow/top/finish.tcl flow/top/parasitics.tcl $(TOP_LAYOUT) FORCE
	$(hash_inputs)

$(TOP)/8_final.odb $(TOP)/8_final.def $(TOP)/8_final.v $(TOP)/8_final.spef $(TOP)/8_final.sdc &: \
        $(TOP)/8_final.inputs
	ROUTED=7_eco $(call layout,flow/top/finish.tcl,$(TOP)/logs/8_final.log)
	@cat $(TOP)/reports/8_final.rpt

# Each mode at both corners on the final parasitics
$(TOP)/8_final_reports.inputs: $(TOP)/8_final.odb $(TOP)/8_final.spef flow/top/mode_report.tcl $(TOP_LAYOUT) FORCE
	$(hash_inputs)

$(TOP)/reports/8_final_%.rpt: $(TOP)/8_final_reports.inputs
	MODE=$* $(call layout,flow/top/mode_report.tcl,$(TOP)/logs/8_final_$*.log)
	@cat $@

# GDS
# The top's layout with the library cells and the tile's own GDS. The SRAM
# macros have no layout in the kit and stay empty cells.
$(TOP)/8_final.gds: $(TOP)/8_final.def $(TILE_GDS) $(TOP_TILE_VIEWS)/mxu_tile.lef flow/top/stream.py
	klayout -zz -r flow/top/stream.py -rd design=mxu_top -rd def_file=$< -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_CELL_LEF) $(TOP_TILE_VIEWS)/mxu_tile.lef" \
	    -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="$(TILE_GDS)" -rd empty='fakeram.*' \
	    > $(TOP)/logs/8_gds.log 2>&1 || { tail -20 $(TOP)/logs/8_gds.log; exit 1; }

# PICTURES
# The second one is small enough to keep with the run records.
$(TOP)/8_final.png: $(TOP)/8_final.def flow/top/final_picture.tcl
	DEF=$< IMAGE=$(abspath $@) WIDTH=700 QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	    flow/top/final_picture.tcl > $(TOP)/logs/8_picture.log 2>&1 || { tail -20 $(TOP)/logs/8_picture.log; exit 1; }

runs/$(TOP_LEVEL).png: $(TOP)/8_final.def flow/top/final_picture.tcl
	DEF=$< IMAGE=$(abspath $@) WIDTH=240 TILE_VIEWS=$(TOP_TILE_VIEWS) QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	    flow/top/final_picture.tcl > $(TOP)/logs/8_picture_small.log 2>&1 || { tail -20 $(TOP)/logs/8_picture_small.log; exit 1; }

# SUPPLY BUMPS
# A level whose configuration includes a generated list of bumps has it
# written again from its grid, and the check fails where the two differ.
ifneq ($(TOP_BUMPS),)
.PHONY: top-bumps-check
$(TOP)/reports/bumps.toml: $(TOP)/4_pdn.def flow/top/bumps.py
	python3 flow/top/bumps.py $< 10.24 $@

top-bumps-check: $(TOP)/reports/bumps.toml $(TOP_BUMPS)
	@if cmp -s $< $(TOP_BUMPS); then \
	  echo "PASS  $(TOP_BUMPS) is the grid's list"; \
	else \
	  diff $(TOP_BUMPS) $< | head -20; echo "FAIL  $(TOP_BUMPS) differs from the grid's list, $<"; exit 1; \
	fi
endif

# SIGN-OFF
top-signoff: top-handoff
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS) --out $(TOP)/signoff $(SIGNOFF_FLAGS)

# FILL RUNS
# Slew, delay and coupling of every long fill run on a routed database and its
# parasitics, the flow's own unless others are named.
.PHONY: top-fill-report
FILL_DB ?= $(TOP)/8_final.odb
FILL_SPEF ?= $(TOP)/8_final.spef
top-fill-report: $(TOP)/reports/fill_runs.rst

$(TOP)/reports/fill_runs.rst: $(FILL_DB) $(FILL_SPEF) flow/top/fill_report.tcl $(TOP_LAYOUT)
	FILL_DB=$(FILL_DB) FILL_SPEF=$(FILL_SPEF) REPORT=$@ \
	    $(call layout,flow/top/fill_report.tcl,$(TOP)/logs/fill_report.log)
