set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set views $::env(VIEWS)
set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session, so that each view gets its own corner's delays.
foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
    }
}

# TILE
# The placed tile, with wires estimated from the placement. These views are
# placement-stage estimates until the tile is routed.
read_db $::env(TILE_DB)
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name mxu_tile_$corner $views/mxu_tile_$corner.lib

# The abstract, and the estimated parasitics for flat timing at the top.
if {$corner eq "SS"} {
    write_abstract_lef $views/mxu_tile.lef
    estimate_parasitics -placement -spef_file $views/mxu_tile_SS.spef
}
