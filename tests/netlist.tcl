set output_pins {Y QN Q GCLK CON SN}

# A flat netlist as the layout flow writes it: one module, cells with named
# connections, no assign statements.
proc read_netlist {path} {
    global netlist output_pins
    set file [open $path]
    set netlist(text) [read $file]
    close $file

    foreach key [array names netlist -regexp {^(cell|pins|driver|loads),}] {
        unset netlist($key)
    }
    set pattern {\n ([A-Za-z]\w*) (\\\S+ |\w+) \(([^;]*)\);}
    foreach {match cell name body} [regexp -all -inline $pattern $netlist(text)] {
        set name [string trim [string trimleft $name \\]]
        set netlist(cell,$name) $cell
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            set net [string trim $net]
            dict set pins $pin $net
            if {$pin in $output_pins} {
                set netlist(driver,$net) [list $name $pin]
            } else {
                lappend netlist(loads,$net) [list $name $pin]
            }
        }
        set netlist(pins,$name) $pins
    }
    if {![llength [array names netlist cell,*]]} {
        error "$path holds no cell instances"
    }
}

proc write_netlist {path} {
    global netlist
    set file [open $path w]
    puts -nonewline $file $netlist(text)
    close $file
}

# The one instance of that name, or of that name with the suffix that
# synthesis gives register names
proc find_instance {name} {
    global netlist
    set found {}
    foreach key [array names netlist cell,*] {
        set instance [string range $key 5 end]
        if {$instance eq $name || [string first "$name\$" $instance] == 0} {
            lappend found $instance
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $name: [lrange $found 0 4]"
    }
    return [lindex $found 0]
}

proc pin_net {instance pin} {
    global netlist
    if {![dict exists $netlist(pins,$instance) $pin]} {
        error "$instance has no connection on pin $pin"
    }
    return [dict get $netlist(pins,$instance) $pin]
}

proc net_loads {net} {
    global netlist
    if {[info exists netlist(loads,$net)]} {
        return $netlist(loads,$net)
    }
    return {}
}

proc net_driver {net} {
    global netlist
    if {[info exists netlist(driver,$net)]} {
        return $netlist(driver,$net)
    }
    return {}
}

# Reconnect one pin of one instance in the text
proc connect_pin {instance pin net} {
    global netlist
    set escaped [expr {[regexp {^\w+$} $instance] ? $instance : "\\$instance "}]
    set start [string first " $escaped (" $netlist(text)]
    if {$start < 0} {
        error "instance $instance not found in the text"
    }
    set end [string first ");\n" $netlist(text) $start]
    set body [string range $netlist(text) $start $end]
    set old [pin_net $instance $pin]
    set replacement ".$pin\([string map {\\ \\\\ & \\&} $net]\)"
    set count [regsub "\\.$pin\\(\[^()\]*\\)" $body $replacement body]
    if {$count != 1} {
        error "pin $pin of $instance found $count times"
    }
    set netlist(text) [string replace $netlist(text) $start $end $body]
    dict set netlist(pins,$instance) $pin $net
    return $old
}
