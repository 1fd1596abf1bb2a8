# ASAP7's scan flops keep D, CLK and QN and have no reset pin, so each plain
# flop has a twin of the same size and flavour.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master -> size suffix]} {
        return SDFHx${size}_$suffix
    }
    if {[regexp {^DFFLQNx([123])_(ASAP7_75t_\w+)$} $master -> size suffix]} {
        return SDFLx${size}_$suffix
    }
    return ""
}
