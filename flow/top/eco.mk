# RELEASE 1.2: METAL ECO OF THE TOP
# rtl/, tb/ and model/ stay as release 1.1 left them, so that the frozen top
# is rebuilt as it was. The patched copy holds release 1.2's sources, and the
# metal patch rewires spare and revision cells of the frozen top's final
# database into release 1.2's top.
TOP_ECO = build/mxu_top_eco
ECO_SOURCE = build/eco/src
ECO_RTL_PATCH = eco/release_1_2_rtl.patch
ECO_METAL_PATCH = eco/release_1_2_metal.tcl
ECO_BASE_MANIFEST = eco/release_1_1.manifest
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_FROZEN_SOURCES = $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)
HANDOFF_ECO = build/handoff_eco

.PHONY: eco eco-source eco-base-check eco-synth eco-route eco-gds eco-timing eco-handoff eco-signoff \
    eco-checks eco-spare-check eco-scan-check eco-reset-check eco-flat-timing eco-vt-check
eco: eco-handoff eco-timing
eco-source: $(ECO_SOURCE)/applied
eco-base-check: $(TOP_ECO)/reports/base_check.rpt
eco-synth: $(TOP_ECO)/1_synth/mxu_top.v
eco-route: $(TOP_ECO)/8_final.odb
eco-gds: $(TOP_ECO)/8_final.gds
eco-timing: $(TOP_ECO)/reports/8_final_func.rpt $(TOP_ECO)/reports/8_final_shift.rpt \
    $(TOP_ECO)/reports/eco_paths.rpt

$(TOP_ECO)/%: export BUILD = $(TOP_ECO)
$(TOP_ECO)/%: export TILE_VIEWS := $(TOP_TILE_VIEWS)

# PATCHED SOURCES
$(ECO_SOURCE)/applied: $(ECO_RTL_PATCH) $(ECO_FROZEN_SOURCES)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	tar cf - $(ECO_FROZEN_SOURCES) | tar xf - -C $(ECO_SOURCE)
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO_RTL_PATCH)
	@touch $@

$(ECO_RTL) $(ECO_SOURCE)/tb/mxu_tb.sv $(ECO_SOURCE)/model/mxu_model.py: $(ECO_SOURCE)/applied

# FROZEN BASE
# The rebuilt views of both levels must equal those of release 1.1's release
# run, byte for byte, before any metal is changed.
$(TOP_ECO)/reports/base_check.rpt: $(HANDOFF)/MANIFEST $(ECO_BASE_MANIFEST)
	@mkdir -p $(@D)
	@if cmp -s $(HANDOFF)/MANIFEST $(ECO_BASE_MANIFEST); then \
	  echo "PASS  base views equal release 1.1's, $$(grep -vc '^#' $(ECO_BASE_MANIFEST)) files" > $@; cat $@; \
	else \
	  diff $(ECO_BASE_MANIFEST) $(HANDOFF)/MANIFEST; echo "FAIL  base views differ from release 1.1's"; exit 1; \
	fi

# SYNTHESIS OF THE PATCHED COPY
# The same script as the frozen top's. Its netlist is the reference of the
# equivalence check and is never laid out.
$(TOP_ECO)/1_synth.inputs: $(ECO_RTL) $(TOP_SDC) tools/top/synth.tcl $(TOP_TILE_VIEWS)/mxu_tile_SS.lib \
        tools/check_log.sh FORCE
	$(hash_inputs)

$(TOP_ECO)/1_synth/mxu_top.v: private SYNTH_SCRIPT = tools/top/synth.tcl
$(TOP_ECO)/1_synth/mxu_top.v: private export TILE_LIB = $(TOP_TILE_VIEWS)/mxu_tile_SS.lib
$(TOP_ECO)/1_synth/mxu_top.v: $(TOP_ECO)/1_synth.inputs
	@mkdir -p $(@D) && rm -rf $(@D)/stages
	$(call synthesis,mxu_top,$(ECO_RTL),constraints/mxu_top_func.sdc,$(@D))
	@cat $(@D)/synth_summary.rpt

# METAL ECO
$(TOP_ECO)/8_final.inputs: $(TOP)/8_final.odb $(TOP_ECO)/reports/base_check.rpt $(ECO_METAL_PATCH) \
        flow/top/metal_eco.tcl flow/top/parasitics.tcl $(wildcard tools/top/detailed_route.tcl) $(TOP_LAYOUT) FORCE
	$(hash_inputs)

$(TOP_ECO)/8_final.odb $(TOP_ECO)/8_final.def $(TOP_ECO)/8_final.v $(TOP_ECO)/8_final.spef $(TOP_ECO)/8_final.sdc \
        $(TOP_ECO)/reports/scan_chains.rpt &: $(TOP_ECO)/8_final.inputs
	@mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/reports
	BASE=$(TOP) PATCH=$(ECO_METAL_PATCH) $(call layout,flow/top/metal_eco.tcl,$(TOP_ECO)/logs/8_final.log)
	@grep -v '^rerouted ' $(TOP_ECO)/reports/eco.rpt
	@cat $(TOP_ECO)/reports/8_final.rpt $(TOP_ECO)/reports/scan_chains.rpt

# TIMING
# Each mode at both corners, as for the frozen top, and the paths through the
# patch's nets with the skew of the clock leaves that it loads, against the
# frozen top.
$(TOP_ECO)/8_final_reports.inputs: $(TOP_ECO)/8_final.odb $(TOP_ECO)/8_final.spef flow/top/mode_report.tcl \
        $(TOP_LAYOUT) FORCE
	$(hash_inputs)

$(TOP_ECO)/reports/8_final_%.rpt: $(TOP_ECO)/8_final_reports.inputs
	MODE=$* $(call layout,flow/top/mode_report.tcl,$(TOP_ECO)/logs/8_final_$*.log)
	@cat $@

$(TOP_ECO)/reports/eco_paths.rpt: $(TOP_ECO)/8_final.odb $(TOP_ECO)/8_final.spef $(TOP)/8_final.odb \
        $(TOP)/8_final.spef $(ECO_METAL_PATCH) flow/top/eco_paths.tcl $(TOP_LAYOUT)
	STAGE=$(TOP) MODE=func REPORT=$@.base PATCH=$(ECO_METAL_PATCH) \
	    $(call layout,flow/top/eco_paths.tcl,$(TOP_ECO)/logs/eco_paths_base.log)
	STAGE=$(TOP_ECO) MODE=func REPORT=$@.func PATCH=$(ECO_METAL_PATCH) \
	    $(call layout,flow/top/eco_paths.tcl,$(TOP_ECO)/logs/eco_paths_func.log)
	STAGE=$(TOP_ECO) MODE=shift REPORT=$@.shift PATCH=$(ECO_METAL_PATCH) \
	    $(call layout,flow/top/eco_paths.tcl,$(TOP_ECO)/logs/eco_paths_shift.log)
	cat $@.base $@.func $@.shift > $@ && rm $@.base $@.func $@.shift
	@cat $@

# GDS AND PICTURES
$(TOP_ECO)/8_final.gds: $(TOP_ECO)/8_final.def $(TILE_GDS) $(TOP_TILE_VIEWS)/mxu_tile.lef flow/top/stream.py
	klayout -zz -r flow/top/stream.py -rd design=mxu_top -rd def_file=$< -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(TOP_CELL_LEF) $(TOP_TILE_VIEWS)/mxu_tile.lef" \
	    -rd cell_gds="$(TOP_CELL_GDS)" -rd block_gds="$(TILE_GDS)" -rd empty='fakeram.*' \
	    > $(TOP_ECO)/logs/8_gds.log 2>&1 || { tail -20 $(TOP_ECO)/logs/8_gds.log; exit 1; }

$(TOP_ECO)/8_final.png: $(TOP_ECO)/8_final.def flow/top/final_picture.tcl
	DEF=$< IMAGE=$(abspath $@) WIDTH=700 QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	    flow/top/final_picture.tcl > $(TOP_ECO)/logs/8_picture.log 2>&1 || { tail -20 $(TOP_ECO)/logs/8_picture.log; exit 1; }

# VIEWS
# Made from the patched top as from the frozen one, one session a corner and
# mode.
TOP_ECO_VIEW_LIBS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TOP_ECO)/views/mxu_top_$(mode)_$(corner).lib))

$(TOP_ECO)/views.inputs: $(TOP_ECO)/8_final.odb $(TOP_ECO)/8_final.spef flow/top/views.tcl $(TOP_VIEW_SDC) \
        $(TILE_VIEW_FILES) FORCE
	$(hash_inputs)

$(TOP_ECO_VIEW_LIBS) &: $(TOP_ECO)/views.inputs
	@mkdir -p $(TOP_ECO)/views
	@for mode in func shift; do for corner in SS TT FF; do \
	  echo "view $$mode $$corner"; \
	  CORNER=$$corner MODE=$$mode VIEW_SDC=constraints/mxu_top_view_$$mode.sdc \
	      $(call layout,flow/top/views.tcl,$(TOP_ECO)/logs/views_$${mode}_$$corner.log) || exit 1; \
	done; done

$(TOP_ECO)/views/mxu_top.lef: $(TOP_ECO)/8_final.odb flow/top/abstract.tcl
	@mkdir -p $(@D)
	$(call layout,flow/top/abstract.tcl,$(TOP_ECO)/logs/abstract.log)

$(TOP_ECO)/views/mxu_top_%.sdc: $(TOP_ECO)/8_final.odb $(TOP_ECO)/8_final.spef flow/mode_sdc.tcl $(TOP_LAYOUT)
	@mkdir -p $(@D)
	LEVEL=top MODE=$* OUTPUT=$@ $(call layout,flow/mode_sdc.tcl,$(TOP_ECO)/logs/sdc_$*.log)

# HAND-OFF OF RELEASE 1.2
# The top's views after the ECO and its spare map. The tile's views are those
# of build/handoff, which the base check holds to release 1.1's.
HANDOFF_ECO_FILES =

# $(call handoff_eco_copy,SOURCE,COPY)
define handoff_eco_copy
HANDOFF_ECO_FILES += $(2)
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_eco_copy,$(TOP_ECO)/8_final.gds,$(HANDOFF_ECO)/mxu_top/mxu_top.gds))
$(eval $(call handoff_eco_copy,$(TOP_ECO)/views/mxu_top.lef,$(HANDOFF_ECO)/mxu_top/mxu_top.lef))
$(eval $(call handoff_eco_copy,$(TOP_ECO)/8_final.v,$(HANDOFF_ECO)/mxu_top/mxu_top.v))
$(eval $(call handoff_eco_copy,$(TOP_ECO)/8_final.spef,$(HANDOFF_ECO)/mxu_top/mxu_top.spef))
$(foreach lib,$(TOP_ECO_VIEW_LIBS),$(eval $(call handoff_eco_copy,$(lib),$(HANDOFF_ECO)/mxu_top/$(notdir $(lib)))))
$(foreach mode,func shift,$(eval $(call handoff_eco_copy,$(TOP_ECO)/views/mxu_top_$(mode).sdc,$(HANDOFF_ECO)/mxu_top/mxu_top_$(mode).sdc)))
$(eval $(call handoff_eco_copy,$(TOP_ECO)/8_final.spares,$(HANDOFF_ECO)/mxu_top/mxu_top_spares.tsv))

$(HANDOFF_ECO)/MANIFEST: $(HANDOFF_ECO_FILES) flow/manifest.py
	python3 flow/manifest.py $(HANDOFF_ECO) $@
	@cat $@

eco-handoff: $(HANDOFF_ECO)/MANIFEST $(TOP_ECO)/8_final.png runs/mxu_top_eco.png runs/mxu_top_eco_fix.png eco-timing

# The north band with the fix's new wires
runs/mxu_top_eco_fix.png: $(TOP_ECO)/8_final.def flow/top/eco_picture.tcl
	DEF=$< IMAGE=$(abspath $@) WIDTH=1200 TILE_VIEWS=$(TOP_TILE_VIEWS) QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	    flow/top/eco_picture.tcl > $(TOP_ECO)/logs/eco_picture.log 2>&1 || { tail -20 $(TOP_ECO)/logs/eco_picture.log; exit 1; }

runs/mxu_top_eco.png: $(TOP_ECO)/8_final.def flow/top/final_picture.tcl
	DEF=$< IMAGE=$(abspath $@) WIDTH=240 TILE_VIEWS=$(TOP_TILE_VIEWS) QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	    flow/top/final_picture.tcl > $(TOP_ECO)/logs/8_picture_small.log 2>&1 || { tail -20 $(TOP_ECO)/logs/8_picture_small.log; exit 1; }

# SIGN-OFF
eco-signoff: eco-handoff $(TOP_ECO)/1_synth/mxu_top.v $(ECO_SOURCE)/applied
	signoff run signoff/mxu_top_eco.toml --out $(TOP_ECO)/signoff $(SIGNOFF_FLAGS)

# OWN CHECKS OF THE PATCHED TOP
eco-checks: eco-spare-check eco-scan-check eco-reset-check eco-flat-timing eco-vt-check

# The spares and revision cells that the patch names may change their pins,
# and no other.
$(TOP_ECO)/reports/used_spares.txt: $(ECO_METAL_PATCH)
	@mkdir -p $(@D)
	grep -oE '^(dis)?connect +\{?(spare_[0-9]+_[a-z0-9_]+|u_regs\.g_revision\[[0-9]\]\.u_bit\.u_tie_(high|low))' $< \
	    | sed -E 's/^(dis)?connect +\{?//; s/([][])/\\\1/g' | sort -u > $@

eco-spare-check: $(TOP_ECO)/8_final.spares $(TOP)/4_spares.odb $(TOP_ECO)/reports/used_spares.txt flow/check_spares.py
	python3 flow/check_spares.py $(TOP)/reports/4_spares.map $< $(TOP_ECO)/reports/used_spares.txt

vt-check-eco: $(TOP_ECO)/8_final.def
	python3 flow/check_vt.py $< 28

eco-vt-check: vt-check-eco

# Scan shift through every chain, the used spares included, and the
# four-state reset, on the patched top's netlist.
eco-scan-check: $(TILE)/8_final.v $(TOP_ECO)/8_final.v $(TOP_ECO)/reports/scan_chains.rpt
	$(MAKE) --no-print-directory check-scan-top CHECKS=build/checks_eco CHECK_TILE_NETLIST=$(TILE)/8_final.v \
	    CHECK_TOP_NETLIST=$(TOP_ECO)/8_final.v CHECK_TOP_CHAINS=$(TOP_ECO)/reports/scan_chains.rpt

eco-reset-check: $(TILE)/8_final.v $(TOP_ECO)/8_final.v $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory check-reset-top CHECKS=build/checks_eco CHECK_TILE_NETLIST=$(TILE)/8_final.v \
	    CHECK_TOP_NETLIST=$(TOP_ECO)/8_final.v CHECK_PACKAGE=$(ECO_SOURCE)/rtl/mxu_release_pkg.sv

# Both modes at both corners across the hierarchy, on the patched top
FLAT_ECO = build/flat_eco
FLAT_ECO_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_ECO)/$(mode)_$(corner).rpt))
eco-flat-timing: $(FLAT_ECO_REPORTS)
	@cat $^

$(FLAT_ECO)/%.rpt: $(TOP_ECO)/8_final.v $(TOP_ECO)/8_final.spef $(TILE)/8_final.v $(TILE)/8_final.spef flow/flat_timing.tcl
	@mkdir -p $(FLAT_ECO)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) REPORT=$@ \
	TOP_NETLIST=$(TOP_ECO)/8_final.v TOP_SPEF=$(TOP_ECO)/8_final.spef \
	TILE_NETLIST=$(TILE)/8_final.v TILE_SPEF=$(TILE)/8_final.spef \
	    $(call layout,flow/flat_timing.tcl,$(FLAT_ECO)/$*.log)
