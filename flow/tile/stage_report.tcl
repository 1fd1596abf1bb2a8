# STAGE SUMMARY
proc write_stage_report {stage} {
    global build
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    file mkdir $build/reports
    set reports $build/reports/$stage

    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.max.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.min.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
    set clock [open $reports.clock.rpt w]
    foreach corner {slow fast} {
        puts $clock [format "%-5s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
    }
    close $clock
    report_clock_latency -corner slow >> $reports.clock.rpt
    report_clock_latency -corner fast >> $reports.clock.rpt
    report_clock_skew -corner slow >> $reports.clock.rpt
    report_clock_skew -corner fast >> $reports.clock.rpt

    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]
            || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

    set summary [open $reports.rpt w]
    foreach corner {slow fast} {
        puts $summary [format "%-5s worst setup slack  %7.1f ps" $corner [worst_slack -max -corner $corner]]
        puts $summary [format "%-5s total neg. slack   %7.1f ps" $corner [total_negative_slack -max -corner $corner]]
        puts $summary [format "%-5s worst hold slack   %7.1f ps" $corner [worst_slack -min -corner $corner]]
    }
    puts $summary [format "cells                    %d (taps and fillers not counted)" $cells]
    puts $summary [format "cell area                %.1f um2" $area]
    puts $summary [format "utilization              %.2f %%" [expr {100.0 * $area / $core_area}]]
    close $summary
}
