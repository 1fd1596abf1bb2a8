HANDOFF ?= build/handoff
TOP_VIEW_LIBS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TOP)/views/mxu_top_$(mode)_$(corner).lib))
TOP_ABSTRACT = $(TOP)/views/mxu_top.lef
TOP_VIEW_SDC ?= constraints/mxu_top_view_func.sdc constraints/mxu_top_view_shift.sdc
TOP_VIEW_SDC_FUNC = $(firstword $(TOP_VIEW_SDC))
TOP_VIEW_SDC_SHIFT = $(lastword $(TOP_VIEW_SDC))

.PHONY: handoff top-block-views check-views check-views-faults
handoff: $(HANDOFF)/MANIFEST
top-block-views: $(TOP_VIEW_LIBS) $(TOP_ABSTRACT)

# TIMING VIEWS OF THE TOP
# One session a corner and mode, so that no view takes another corner's
# delays. Each mode has its own view, because case analysis removes the
# other mode's arcs.
$(TOP)/views.inputs: $(TOP)/8_final.odb $(TOP)/8_final.spef flow/top/views.tcl $(TOP_VIEW_SDC) \
        $(TILE_VIEW_FILES) FORCE
	$(hash_inputs)

$(TOP_VIEW_LIBS) &: $(TOP)/views.inputs
	@mkdir -p $(TOP)/views
	CORNER=SS MODE=func VIEW_SDC=$(TOP_VIEW_SDC_FUNC) $(call layout,flow/top/views.tcl,$(TOP)/logs/views_func_SS.log)
	CORNER=TT MODE=func VIEW_SDC=$(TOP_VIEW_SDC_FUNC) $(call layout,flow/top/views.tcl,$(TOP)/logs/views_func_TT.log)
	CORNER=FF MODE=func VIEW_SDC=$(TOP_VIEW_SDC_FUNC) $(call layout,flow/top/views.tcl,$(TOP)/logs/views_func_FF.log)
	CORNER=SS MODE=shift VIEW_SDC=$(TOP_VIEW_SDC_SHIFT) $(call layout,flow/top/views.tcl,$(TOP)/logs/views_shift_SS.log)
	CORNER=TT MODE=shift VIEW_SDC=$(TOP_VIEW_SDC_SHIFT) $(call layout,flow/top/views.tcl,$(TOP)/logs/views_shift_TT.log)
	CORNER=FF MODE=shift VIEW_SDC=$(TOP_VIEW_SDC_SHIFT) $(call layout,flow/top/views.tcl,$(TOP)/logs/views_shift_FF.log)

# ABSTRACT OF THE TOP
$(TOP_ABSTRACT): $(TOP)/8_final.odb flow/top/abstract.tcl
	$(call layout,flow/top/abstract.tcl,$(TOP)/logs/abstract.log)

# CONSTRAINTS OF EACH MODE
# Written from each level's routed database, with the register that the port
# budgets count from named in full.
$(TOP)/views/mxu_top_%.sdc: $(TOP)/8_final.odb $(TOP)/8_final.spef flow/mode_sdc.tcl $(TOP_LAYOUT)
	@mkdir -p $(@D)
	LEVEL=top MODE=$* OUTPUT=$@ $(call layout,flow/mode_sdc.tcl,$(TOP)/logs/sdc_$*.log)

$(TILE)/views/mxu_tile_%.sdc: $(TILE)/8_final.odb $(TILE)/8_final.spef flow/mode_sdc.tcl $(TILE_LAYOUT)
	LEVEL=tile MODE=$* OUTPUT=$@ $(call layout,flow/mode_sdc.tcl,$(TILE)/logs/sdc_$*.log)

# HAND-OFF FOLDER
# Copies of every view of both levels, and each level's spare map. The
# platform has one set of extraction rules, so one parasitics file of each
# level serves every corner.
HANDOFF_FILES =

# $(call handoff_copy,SOURCE,COPY)
define handoff_copy
HANDOFF_FILES += $(2)
$(2): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,$(TILE)/8_final.gds,$(HANDOFF)/mxu_tile/mxu_tile.gds))
$(eval $(call handoff_copy,$(TILE)/views/mxu_tile.lef,$(HANDOFF)/mxu_tile/mxu_tile.lef))
$(eval $(call handoff_copy,$(TILE)/8_final.v,$(HANDOFF)/mxu_tile/mxu_tile.v))
$(eval $(call handoff_copy,$(TILE)/8_final.spef,$(HANDOFF)/mxu_tile/mxu_tile.spef))
$(foreach corner,SS TT FF,$(eval $(call handoff_copy,$(TILE)/views/mxu_tile_$(corner).lib,$(HANDOFF)/mxu_tile/mxu_tile_$(corner).lib)))
$(foreach mode,func shift,$(eval $(call handoff_copy,$(TILE)/views/mxu_tile_$(mode).sdc,$(HANDOFF)/mxu_tile/mxu_tile_$(mode).sdc)))
$(eval $(call handoff_copy,$(TILE)/8_final.spares,$(HANDOFF)/mxu_tile/mxu_tile_spares.tsv))
$(eval $(call handoff_copy,$(TOP)/8_final.gds,$(HANDOFF)/mxu_top/mxu_top.gds))
$(eval $(call handoff_copy,$(TOP_ABSTRACT),$(HANDOFF)/mxu_top/mxu_top.lef))
$(eval $(call handoff_copy,$(TOP)/8_final.v,$(HANDOFF)/mxu_top/mxu_top.v))
$(eval $(call handoff_copy,$(TOP)/8_final.spef,$(HANDOFF)/mxu_top/mxu_top.spef))
$(foreach lib,$(TOP_VIEW_LIBS),$(eval $(call handoff_copy,$(lib),$(HANDOFF)/mxu_top/$(notdir $(lib)))))
$(foreach mode,func shift,$(eval $(call handoff_copy,$(TOP)/views/mxu_top_$(mode).sdc,$(HANDOFF)/mxu_top/mxu_top_$(mode).sdc)))
$(eval $(call handoff_copy,$(TOP)/8_final.spares,$(HANDOFF)/mxu_top/mxu_top_spares.tsv))

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) flow/manifest.py
	python3 flow/manifest.py $(HANDOFF) $@
	@cat $@

# RELEASED VIEWS
# Each grade builds its release 1.5 views byte for byte. Each manifest is
# that of a clean build, written by flow/manifest.py. Releases 1.3 (dd4a46e)
# and 1.4 (b0395ff) build their own views from their commits.
VIEWS_MANIFEST ?= runs/release_1_5$(if $(GRADE),_$(GRADE)).manifest

.PHONY: base-views-check
base-views-check: $(HANDOFF)/MANIFEST $(VIEWS_MANIFEST)
	@if cmp -s $(HANDOFF)/MANIFEST $(VIEWS_MANIFEST); then \
	  echo "PASS  views equal $(VIEWS_MANIFEST), $$(grep -vc '^#' $(VIEWS_MANIFEST)) files"; \
	else \
	  diff $(VIEWS_MANIFEST) $(HANDOFF)/MANIFEST; echo "FAIL  views differ from $(VIEWS_MANIFEST)"; exit 1; \
	fi

# OUTLINE AND PINS
# Each level's outline and rows are fixed in its settings at release 1.4's
# values, and its LEF keeps release 1.4's outline and pin shapes, read from
# the LEF itself and held to the table that flow/lef_pins.py wrote from
# release 1.4's clean build. The failure case moves one pin by one track in a
# LEF drafted from the table, which the check must find.
LEF_REFERENCE = runs/release_1_4$(if $(GRADE),_$(GRADE))
LEF_FAULT = build/checks$(if $(GRADE),_$(GRADE))/lef

.PHONY: lef-check lef-check-fault
lef-check: $(HANDOFF)/mxu_tile/mxu_tile.lef $(HANDOFF)/mxu_top/mxu_top.lef flow/lef_pins.py
	python3 flow/lef_pins.py check $(HANDOFF)/mxu_tile/mxu_tile.lef $(LEF_REFERENCE)_mxu_tile.pins
	python3 flow/lef_pins.py check $(HANDOFF)/mxu_top/mxu_top.lef $(LEF_REFERENCE)_mxu_top.pins

lef-check-fault: flow/lef_pins.py
	@mkdir -p $(LEF_FAULT)
	@python3 flow/lef_pins.py draft runs/release_1_4_mxu_tile.pins $(LEF_FAULT)/drafted.lef
	@python3 flow/lef_pins.py check $(LEF_FAULT)/drafted.lef runs/release_1_4_mxu_tile.pins >/dev/null \
	  || { echo "lef check: the drafted LEF failed"; exit 1; }
	@sed '/PIN b_in\[5\]$$/,/END b_in\[5\]/s/RECT 4.7520 31.5060 4.7760 31.5900/RECT 4.8000 31.5060 4.8240 31.5900/' \
	    $(LEF_FAULT)/drafted.lef > $(LEF_FAULT)/moved_pin.lef
	@if cmp -s $(LEF_FAULT)/drafted.lef $(LEF_FAULT)/moved_pin.lef; then \
	  echo "lef check: the failure case moved no pin"; exit 1; fi
	@if python3 flow/lef_pins.py check $(LEF_FAULT)/moved_pin.lef runs/release_1_4_mxu_tile.pins; then \
	  echo "lef check: a moved pin NOT DETECTED"; exit 1; \
	else \
	  echo "lef check: a moved pin detected"; \
	fi

# LEAKAGE AT EACH CORNER
# Sign-off gives the power at the workload at the typical corner only. These
# sessions give each level's leakage at every corner on its routed parasitics.
LEAKAGE_REPORTS = $(foreach level,$(TILE) $(TOP),$(foreach corner,SS TT FF,$(level)/reports/leakage_$(corner).rpt))

.PHONY: leakage
leakage: $(LEAKAGE_REPORTS)
	@cat $^

$(TILE)/reports/leakage_%.rpt: $(TILE)/8_final.odb $(TILE)/8_final.spef flow/leakage.tcl
	LEVEL=tile CORNER=$* $(call layout,flow/leakage.tcl,$(TILE)/logs/leakage_$*.log)

$(TOP)/reports/leakage_%.rpt: $(TOP)/8_final.odb $(TOP)/8_final.spef flow/leakage.tcl $(TILE_VIEW_FILES)
	LEVEL=top CORNER=$* $(call layout,flow/leakage.tcl,$(TOP)/logs/leakage_$*.log)

# FIGURES OF THE INTEGRATION NOTE
# Tables that the integration note includes, written from the hand-off
# views, the leakage reports, the view check and the power of a sign-off run
# of the top. Rerun after the final layout and commit the tables.
TOP_POWER_REPORT ?= $(TOP)/signoff/report.json
GRADE_SUFFIX = $(GRADE:%=_%)
INTEGRATION_TABLES ?= doc/integration$(GRADE_SUFFIX)

.PHONY: integration-figures
integration-figures: $(HANDOFF)/MANIFEST $(LEAKAGE_REPORTS) check-views flow/integration_figures.py
	python3 flow/integration_figures.py build $(TOP_POWER_REPORT) $(INTEGRATION_TABLES) $(GRADE_SUFFIX)

# VIEW CHECK
# A parent with registers around one mxu_top is timed through the top's
# abstract and functional timing view at each corner, and the same register
# paths are timed in the routed block. The check is not part of CI.
VIEW_CHECKS ?= build/view_check
VIEW_CHECK_INPUTS = $(TOP)/8_final.odb $(TOP)/8_final.spef $(TILE_VIEW_FILES) $(TOP_VIEW_SDC_FUNC) \
    tests/views/parent.v tests/views/parent_timing.tcl tests/views/check_views.tcl

# $(call view_parent,CORNER,TIMING VIEW,ABSTRACT,FOLDER)
view_parent = mkdir -p $(4) && CORNER=$(1) VIEW_LIB=$(2) VIEW_LEF=$(3) VIEW_SDC=$(TOP_VIEW_SDC_FUNC) \
    RESULTS=$(4)/parent_$(1).txt $(call layout,tests/views/parent_timing.tcl,$(4)/parent_$(1).log)

# $(call view_block,CORNER,FOLDER)
view_block = CORNER=$(1) BUILD=$(TOP) TILE_VIEWS=$(TOP_TILE_VIEWS) VIEW_SDC=$(TOP_VIEW_SDC_FUNC) \
    RESULTS=$(2)/parent_$(1).txt REPORT=$(2)/check_$(1).rpt $(call layout,tests/views/check_views.tcl,$(2)/check_$(1).log)

check-views: $(foreach corner,SS TT FF,$(VIEW_CHECKS)/check_$(corner).rpt)

$(VIEW_CHECKS)/check_%.rpt: $(TOP)/views/mxu_top_func_%.lib $(TOP_ABSTRACT) $(VIEW_CHECK_INPUTS)
	@rm -f $@
	@$(call view_parent,$*,$<,$(TOP_ABSTRACT),$(VIEW_CHECKS)/run)
	@$(call view_block,$*,$(VIEW_CHECKS)/run)
	@cp $(VIEW_CHECKS)/run/check_$*.rpt $@.new && cat $@.new
	@tail -n 1 $@.new | grep -q '^PASS' && mv $@.new $@

# BROKEN VIEWS
# The check runs once on a copy of the abstract with a moved pin and once on
# a copy of the slow view without an arc, and must fail on each.
VIEW_FAULTS = $(VIEW_CHECKS)/faults

# $(call view_fault_verdict,NAME,REPORT)
view_fault_verdict = if tail -n 1 $(2) | grep -q '^FAIL'; then \
      echo "$(1): detected, $$(grep -m 1 '^FAIL' $(2))"; \
    else \
      echo "$(1): NOT DETECTED, see $(2)"; exit 1; \
    fi

check-views-faults: $(TOP)/views/mxu_top_func_SS.lib $(TOP_ABSTRACT) $(VIEW_CHECK_INPUTS) tests/views/break_view.tcl \
        tests/cases/views_moved_pin.txt tests/cases/views_removed_arc.txt
	@rm -rf $(VIEW_FAULTS) && mkdir -p $(VIEW_FAULTS)
	@tclsh tests/views/break_view.tcl $(TOP_ABSTRACT) tests/cases/views_moved_pin.txt $(VIEW_FAULTS)/moved_pin.lef
	@$(call view_parent,SS,$(TOP)/views/mxu_top_func_SS.lib,$(VIEW_FAULTS)/moved_pin.lef,$(VIEW_FAULTS)/moved_pin)
	@$(call view_block,SS,$(VIEW_FAULTS)/moved_pin)
	@$(call view_fault_verdict,top abstract with a moved pin,$(VIEW_FAULTS)/moved_pin/check_SS.rpt)
	@tclsh tests/views/break_view.tcl $(TOP)/views/mxu_top_func_SS.lib tests/cases/views_removed_arc.txt \
	    $(VIEW_FAULTS)/removed_arc.lib
	@$(call view_parent,SS,$(VIEW_FAULTS)/removed_arc.lib,$(TOP_ABSTRACT),$(VIEW_FAULTS)/removed_arc)
	@$(call view_block,SS,$(VIEW_FAULTS)/removed_arc)
	@$(call view_fault_verdict,top timing view without an arc,$(VIEW_FAULTS)/removed_arc/check_SS.rpt)
	@echo "$@: pass, every fault detected"
