set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# LIBRARIES
# Timing is at the slow corner. RVT is read first and is the default flavour.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# CELLS
# Layout keeps to the cells that synthesis was given, so it adds no flop
# without a scan twin and none of the smallest drive strengths.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
