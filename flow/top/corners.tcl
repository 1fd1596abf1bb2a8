source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# LIBRARIES
# Each cell file is named by its release, because the fast RVT corner ships a
# second release of the SIMPLE cells. RVT comes first and is the default
# flavour. The SRAM macros have a typical view only, which serves both
# corners and which the constraints derate. The tile has a view a corner.
proc read_corner {corner kit} {
    global platform views
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {
            INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib
        } {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$release
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty -corner $corner $views/mxu_tile_$kit.lib
}

# Setup is repaired at the slow corner, hold at the slow and fast ones.
define_corners slow fast
read_corner slow SS
read_corner fast FF

# CELLS
# Layout keeps to the cells that synthesis was given, but for the kit's delay
# cells. Every input port and SRAM input needs 40 to 60 ps of hold delay, and
# a delay cell gives about three times the delay of a small buffer for 1.4
# times its area.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Settings of the layout tool beyond OpenROAD's commands, one file a stage.
proc tool_settings {stage} {
    set file [file join tools top $stage.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}
