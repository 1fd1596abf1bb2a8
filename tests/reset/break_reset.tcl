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
# The synchronizer output passes one gate for the test-mode bypass and then
# only buffers and inverters.
set sync [find_instance $sync_name]
set tree {}
set front {}
foreach load [net_loads [pin_net $sync QN]] {
    set gate [lindex $load 0]
    lappend front [pin_net $gate Y]
}
while {[llength $front]} {
    set front [lassign $front net]
    if {$net in $tree} continue
    lappend tree $net
    foreach load [net_loads $net] {
        set gate [lindex $load 0]
        if {[regexp {^(BUF|INV|HB)} $netlist(cell,$gate)]} {
            lappend front [pin_net $gate Y]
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
# The gate in front of the flop's D pin loses its reset input, which is tied
# to the value that lets the other inputs through, as if the reset were
# never asserted.
set flop [find_instance $flop_name]
set driver [net_driver [pin_net $flop D]]
if {$driver eq ""} {
    error "D of $flop has no driving gate"
}
set gate [lindex $driver 0]
set cell $netlist(cell,$gate)
set reset_pin ""
dict for {pin net} $netlist(pins,$gate) {
    if {$net in $tree} {
        set reset_pin $pin
    }
}
if {$reset_pin eq ""} {
    error "the reset of $sync does not reach $gate ($cell), which drives D of $flop"
}
set value [passing_value $cell $reset_pin]
set net [connect_pin $gate $reset_pin 1'b$value]
write_netlist $output_path

puts "reset tree of $sync: [llength $tree] nets"
puts "$gate ($cell) drives D of $flop: pin $reset_pin taken off $net and tied to $value"
puts "$gate drives [llength [net_loads [pin_net $gate Y]]] pins"
