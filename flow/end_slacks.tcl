# END SLACKS
# Every end's worst slack in each scene as this stage's timer reads it:
# setup at the slow corner, hold at both. One line an end and path group:
# mode, corner, max or min, kind of end (cell, macro or port), end, slack in
# ps. flow/timer_compare.py sets them beside sign-off's, which is what the
# stages' margins rest on.
proc end_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        return macro
    }
    return cell
}

proc write_end_slacks {file scenes} {
    set out [open $file w]
    foreach {scene label} $scenes {
        lassign $label mode corner
        foreach check {max min} {
            if {$check eq "max" && $corner ne "SS"} continue
            foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 100000000 \
                    -endpoint_path_count 1] {
                set end [get_property $path endpoint]
                puts $out [join [list $mode $corner $check [end_kind $end] [get_full_name $end] \
                    [format %.4f [get_property $path slack]]] \t]
            }
        }
    }
    close $out
}
