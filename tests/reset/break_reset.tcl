source [file join [file dirname [info script]] .. netlist.tcl]

if {$argc != 3} {
    error "usage: break_reset.tcl NETLIST CASE OUTPUT"
}
lassign $argv netlist_path case_path output_path

set file [open $case_path]
set case [read $file]
close $file
if {![regexp -line {^flop\s+(\S+)} $case -> flop_name] || ![regexp -line {^reset\s+(\S+)} $case -> sync_name]} {
    error "$case_path must give a flop line and a reset line"
}

read_netlist $netlist_path

# RESET TREE
# The synchronizer output passes one gate for the test-mode bypass, at most
# one more two-input gate where synthesis joined it with another reset term,
# and then only buffers and inverters.
set sync [find_instance $sync_name]
set tree {}
set front {}
foreach load [net_loads [pin_net $sync QN]] {
    set gate [lindex $load 0]
    lappend front [list [pin_net $gate Y] 1]
}
while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net level
    if {$net in $tree} continue
    lappend tree $net
    foreach load [net_loads $net] {
        set gate [lindex $load 0]
        if {[regexp {^(BUF|INV|HB)} $netlist(cell,$gate)]} {
            lappend front [list [pin_net $gate Y] $level]
        } elseif {$level < 2 && [regexp {^N?(AND|OR)2x} $netlist(cell,$gate)]} {
            lappend front [list [pin_net $gate Y] [expr {$level + 1}]]
        }
    }
}

# The value of an input that does not decide a gate's output
proc passing_value {cell pin} {
    if {[regexp {^N?AND} $cell]} {
        return 1
    }
    if {[regexp {^N?OR} $cell]} {
        return 0
    }
    if {[regexp {^(AOI?|OAI?)(\d+)x} $cell -> kind sizes]} {
        set group [expr {[scan [string index $pin 0] %c] - [scan A %c]}]
        set single [expr {[string index $sizes $group] == 1}]
        if {[string match AO* $kind]} {
            return [expr {$single ? 0 : 1}]
        }
        return [expr {$single ? 1 : 0}]
    }
    error "no passing value for pin $pin of a $cell"
}

# BREAK
# The nearest gate in the fan-in of the flop's D pin that takes the reset,
# searched a few gates deep, loses its reset input, which is tied to the
# value that lets the other inputs through, as if the reset were never
# asserted. Synthesis and repair may put other gates between it and D.
set flop [find_instance $flop_name]
set front [list [pin_net $flop D]]
set seen {}
set reset_pin ""
for {set depth 0} {$depth < 4 && $reset_pin eq "" && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
        set driver [net_driver $net]
        if {$driver eq "" || [lindex $driver 0] in $seen} continue
        set gate [lindex $driver 0]
        if {[dict exists $netlist(pins,$gate) CLK]} continue
        lappend seen $gate
        set cell $netlist(cell,$gate)
        dict for {pin input} $netlist(pins,$gate) {
            if {$input in $tree} {
                set reset_pin $pin
            } elseif {$pin ni $output_pins} {
                lappend next $input
            }
        }
        if {$reset_pin ne ""} break
    }
    set front $next
}
if {$reset_pin eq ""} {
    error "the reset of $sync reaches no gate within four of D of $flop"
}
set value [passing_value $cell $reset_pin]
set net [connect_pin $gate $reset_pin 1'b$value]
write_netlist $output_path

puts "reset tree of $sync: [llength $tree] nets"
puts "$gate ($cell), at depth $depth in the fan-in of D of $flop: pin $reset_pin taken off $net and tied to $value"
puts "$gate drives [llength [net_loads [pin_net $gate Y]]] pins"
