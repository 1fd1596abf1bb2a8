set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# LIBRARIES
# Each file is named by its release, because the fast RVT corner ships a
# second release of the SIMPLE cells. RVT comes first and is the default
# flavour.
proc read_corner {corner kit} {
    global platform
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {
            INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib
        } {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit}_nldm_$release
        }
    }
}

# Layout stages repair setup at the slow corner and hold at the slow and fast
# ones. A session that writes a view has its corner alone, so that no other
# corner's delays reach the view.
if {[info exists ::env(CORNER)]} {
    define_corners $::env(CORNER)
    read_corner $::env(CORNER) $::env(CORNER)
} else {
    define_corners slow fast
    read_corner slow SS
    read_corner fast FF
}

# CELLS
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
