source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

read_db $build/$::env(ROUTED).odb

# FILL
# Every gap in the rows takes filler cells, so that the wells and implants run
# unbroken from tap to tap. Decap cells are left out, because their metal can
# break spacing to the routed wires.
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL DATABASE, DEF AND NETLIST
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/8_final.v

# PARASITICS AND CONSTRAINTS
# The constraints are written with the register that the port budgets count
# from named in full.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
extract_routed_parasitics $build/8_final.spef
write_stage_report 8_final
write_sdc $build/8_final.sdc
