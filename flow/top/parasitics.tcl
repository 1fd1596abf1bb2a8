# ROUTED PARASITICS
# The platform has one set of extraction rules, so one file serves both
# corners. Its technology LEF leaves the cuts without resistance, so they take
# the values of the platform's wire estimates, in ohms a cut.
proc extract_routed_parasitics {spef} {
    global platform
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
