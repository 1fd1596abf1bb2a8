source [file join [file dirname [info script]] .. netlist.tcl]

if {$argc != 3} {
    error "usage: swap_scan.tcl NETLIST CASE OUTPUT"
}
lassign $argv netlist_path case_path output_path

set file [open $case_path]
set names [regexp -all -inline {\S+} [read $file]]
close $file
if {[llength $names] != 2} {
    error "$case_path must name exactly two flops"
}

# SWAP
# Exchanging the scan inputs of two flops moves the tails of two chains, or
# cuts a loop out of one chain.
read_netlist $netlist_path
lassign [lmap name $names {find_instance $name}] first second
set first_net [pin_net $first SI]
set second_net [pin_net $second SI]
connect_pin $first SI $second_net
connect_pin $second SI $first_net
write_netlist $output_path

puts "$first  SI $first_net -> $second_net"
puts "$second  SI $second_net -> $first_net"
