# Column slices run west to east in column order across the core, and each
# register band is a run of rows counted from the north edge of the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set slice_pitch [expr {([$core xMax] - [$core xMin]) / $columns}]

set rows_north_first [lsort -command {apply {{a b} {
    expr {[lindex [$b getOrigin] 1] - [lindex [$a getOrigin] 1]}
}}} [$block getRows]]

array set band_first_row {}
foreach {band share} [array get slice_band] {
    set band_first_row($band) [expr {round($share * [llength $rows_north_first])}]
}

# The x in database units at a share of the slice's width.
proc slice_x {column share} {
    global core slice_pitch
    expr {[$core xMin] + round(($column + $share) * $slice_pitch)}
}

# The row that holds the given row of a register band.
proc band_row {band offset} {
    global rows_north_first band_first_row
    lindex $rows_north_first [expr {$band_first_row($band) + $offset}]
}
