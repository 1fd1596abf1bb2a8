# STAGE SUMMARY
# Utilization counts the top's own cells and the SRAM macros over the core
# outside the stack's bounding box, as at placement.
proc write_stage_report {stage} {
    global build tile_master
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    file mkdir $build/reports
    set reports $build/reports/$stage

    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.max.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports.min.rpt
    report_checks -path_delay min -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports.min_slow.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
    set clock [open $reports.clock.rpt w]
    foreach corner {slow fast} {
        puts $clock [format "%-5s mean clk arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
        puts $clock [format "%-5s mean reg_clk arrival %.1f ps" $corner [mean_clock_arrival reg_clk $corner]]
    }
    close $clock
    foreach corner {slow fast} {
        report_clock_latency -corner $corner >> $reports.clock.rpt
        report_clock_skew -corner $corner >> $reports.clock.rpt
    }

    set cells 0
    set area 0.0
    set macro_area 0.0
    set stack [odb::Rect]
    $stack mergeInit
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {$name eq $tile_master} {
            $stack merge [[$inst getBBox] getBox]
            continue
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
            continue
        }
        if {[string match FILLER* $name] || [string match DECAP* $name]} continue
        set area [expr {$area + $size}]
        if {[string match TAPCELL* $name]} continue
        incr cells
    }
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set stack_area [expr {double([$stack dx]) * [$stack dy] / ($dbu * $dbu)}]

    set summary [open $reports.rpt w]
    foreach corner {slow fast} {
        puts $summary [format "%-5s worst setup slack  %7.1f ps" $corner [worst_slack -max -corner $corner]]
        puts $summary [format "%-5s total neg. slack   %7.1f ps" $corner [total_negative_slack -max -corner $corner]]
        puts $summary [format "%-5s worst hold slack   %7.1f ps" $corner [worst_slack -min -corner $corner]]
        puts $summary [format "%-5s total hold slack   %7.1f ps" $corner [total_negative_slack -min -corner $corner]]
    }
    puts $summary [format "cells                    %d (taps and fillers not counted)" $cells]
    puts $summary [format "cell area                %.1f um2 (taps counted)" $area]
    puts $summary [format "utilization              %.2f %%" \
        [expr {100.0 * ($area + $macro_area) / ($core_area - $stack_area)}]]
    close $summary
}
