# END SLACKS
# Every end's worst slack in each scene as this stage's timer reads it:
# setup at the slow corner, hold at both. One line an end and path group:
# mode, corner, max or min, end, slack in ps. flow/timer_compare.py sets
# them beside sign-off's, which is what the stages' margins rest on.
proc write_end_slacks {file scenes} {
    set out [open $file w]
    foreach {scene label} $scenes {
        lassign $label mode corner
        foreach check {max min} {
            if {$check eq "max" && $corner ne "SS"} continue
            foreach path [find_timing_paths -path_delay $check -scenes $scene -group_path_count 100000000 \
                    -endpoint_path_count 1] {
                puts $out [join [list $mode $corner $check [get_full_name [get_property $path endpoint]] \
                    [format %.4f [get_property $path slack]]] \t]
            }
        }
    }
    close $out
}
