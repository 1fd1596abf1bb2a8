source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set corner $::env(CORNER)
set views $build/views

read_db $build/8_final.odb
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/8_final.spef

# TIMING VIEW
write_timing_model -library_name mxu_tile_$corner $views/mxu_tile_$corner.lib

# ABSTRACT
# Every layer up to M6 is blocked over the whole tile but for the pins, so the
# top routes across it on M7 alone and reaches the pins at the edges.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/mxu_tile.lef
}
