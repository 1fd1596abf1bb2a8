# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
TOOL_HOOKS = tools/check_log.sh tools/equivalence.sh

# $(call synthesis,TOP,RTL FILES,SDC,OUTPUT FOLDER)
synthesis = DESIGN=$(1) RTL_FILES="$(2)" SDC=$(3) SYNTH_OUT=$(4) \
    gatesyn $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }; \
    tools/check_log.sh $(4)/synth.log

# LAYOUT
# $(call layout,SCRIPT,LOG)
layout = laypnr -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
    tools/check_log.sh $(2)

# EQUIVALENCE
# $(call equivalence,TOP,RTL FILES,NETLIST,SYNTHESIS FOLDER,OUTPUT FOLDER)
equivalence = tools/equivalence.sh $(1) "$(2)" $(3) $(4) $(5)
