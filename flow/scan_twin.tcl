# The scan flop that replaces a flop of the given cell, or "" for a cell that
# is no flop. ASAP7's scan flops keep D, CLK and QN, and have no reset pin.
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master -> size suffix]} {
        return SDFHx${size}_$suffix
    }
    if {[regexp {^DFFLQNx([123])_(ASAP7_75t_\w+)$} $master -> size suffix]} {
        return SDFLx${size}_$suffix
    }
    return ""
}
