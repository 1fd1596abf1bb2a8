set top $::env(DESIGN)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only. RVT comes first, so that it sets the units and is the
# default flavour. The tile's view follows the cells, and the SRAM macros come
# last.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(TILE_LIB)
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# Flops without a scan twin stay out, since every flop but the synchronizer
# stages is swapped after the floorplan. The smallest drive strengths are
# barred for pin access, as in the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their names and polarity, so that the netlist pairs register
# by register with the RTL. Instantiated clock gates and SRAM wrappers stay.
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

# DESIGN
# The tile is hardened apart. Its RTL is left out, and each copy is an
# instance of the cell in the tile's timing view.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach name $::env(RTL_DEFINES) {
        lappend defines -define $name
    }
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# REVISION CELLS
# Both tie cells of each revision bit stay under their own names, the open
# one too, so that a metal change can move the bit's net to the other cell.
set revision_cells [get_cells -hierarchical u_regs.g_revision*.u_bit.u_tie_*]
if {[llength $revision_cells] != 16} {
    error "revision tie cells: [llength $revision_cells] found, 16 expected"
}
set_dont_touch $revision_cells

# Port delays count from the registers' mean clock arrival, so the clock tree
# gives paths from and to ports no extra time, and the estimate counts no
# tree. It aims at 95% of the period. At the full period the control paths
# met the estimate with nothing to spare and kept about 10 ps after placement.
set_layout_estimate -figures {latency 0 aim 0.95}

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
    if {[get_property $cell is_macro] || $master eq "mxu_tile"} {
        continue
    }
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
