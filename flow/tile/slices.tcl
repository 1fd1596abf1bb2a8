# COLUMN SLICES
set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_pitch [expr {double([$core xMax] - [$core xMin]) / $columns}]

set rows_north_first [lsort -command {apply {{a b} {
    expr {[lindex [$b getOrigin] 1] - [lindex [$a getOrigin] 1]}
}}} [$block getRows]]

# REGISTER BANDS
array set band_first_row {}
foreach {band share} [array get slice_band] {
    set band_first_row($band) [expr {round($share * [llength $rows_north_first])}]
}

# The x in database units at a share of a slice's width
proc slice_x {column share} {
    global core slice_pitch
    expr {[$core xMin] + round(($column + $share) * $slice_pitch)}
}

# Rows of a band count from the north
proc band_row {band offset} {
    global rows_north_first band_first_row
    lindex $rows_north_first [expr {$band_first_row($band) + $offset}]
}

# A register that would cover a tap takes the nearest free sites, nearer
# first and east before west, up to a scan flop's width away.
set site_steps 0
for {set step 1} {$step <= 24} {incr step} {
    lappend site_steps $step -$step
}
