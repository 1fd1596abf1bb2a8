set top $::env(DESIGN)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only. RVT comes first, so it sets the units and is the default
# flavour, and LVT and SLVT are taken where timing needs them.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# CELLS
# Flops that have no scan twin stay out, since every flop is swapped after the
# floorplan. Scan flops come in with the swap. The smallest drive strengths are
# barred for pin access, as in the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their names and polarity, and the per-group copies of the row
# operands stay apart, so the netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach name $::env(RTL_DEFINES) {
        lappend defines -define $name
    }
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
# The layout adds wire, the scan flops' longer setup and clock-to-output, and
# the clock tree, so synthesis aims 5% inside the period, or at the share of
# it that SYNTH_AIM gives. A lower price on leakage lets it reach for SLVT on
# the multipliers, within the 28% share.
set aim 0.95
if {[info exists ::env(SYNTH_AIM)]} {
    set aim $::env(SYNTH_AIM)
}
set_layout_estimate -figures [list aim $aim leak_price 0.01]
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/synth_results.rpt
report_estimate -path_count 10 > $out/synth_estimate.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt

set total 0
set logic 0
set area 0.0
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        incr flavour($vt)
    }
    if {[get_property $cell is_buffer] || [string match TIE* $master]} continue
    incr logic
}
set report [open $out/synth_summary.rpt w]
puts $report [format "cells          %d" $total]
puts $report [format "logic cells    %d" $logic]
puts $report [format "area um2       %.1f" $area]
foreach vt {R L SL} {
    puts $report [format "%-14s %d (%.1f%%)" "cells $vt" $flavour($vt) [expr {100.0 * $flavour($vt) / $total}]]
}
close $report

write_netlist $out/$top.v
