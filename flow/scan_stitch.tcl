set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set enable_net [$block findNet $scan_enable]
set band_height [expr {round($scan_band * $dbu)}]

# The clock port behind a net, through buffers, inverters and clock gates.
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {[dict exists $inputs CLK]} {
            set net [dict get $inputs CLK]
        } elseif {[dict size $inputs] == 1} {
            set net [lindex $inputs 1]
        } else {
            error "clock net [$net getName] comes from [$driver getName], which is no buffer or clock gate"
        }
    }
}

# FLOPS BY CLOCK
# The second stage of a synchronizer follows its first in the same unit, so a
# chain never ends on a first stage.
set units [dict create]
set second_stages [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    if {[regexp {^(.*)sync_stage2(.*)$} [$inst getName] -> head tail]} {
        dict set second_stages $head$tail $inst
    }
}
# Spare flops stay off the chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {[string match SDFL* [$master getName]]} {
        error "[$inst getName] is clocked on the falling edge, which no chain plan covers"
    }
    set name [$inst getName]
    if {[regexp {sync_stage2} $name]} continue
    set unit [list $inst]
    if {[regexp {^(.*)sync_stage1(.*)$} $name -> head tail]} {
        if {![dict exists $second_stages $head$tail]} {
            error "synchronizer stage $name has no second stage"
        }
        lappend unit [dict get $second_stages $head$tail]
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend units $clock $unit
}

# CHAINS
# Chain k runs from scan_in[k] to scan_out[k] on the clock that
# scan_chain_clocks gives it. A clock's flops are shared out among its chains
# by x, so each chain takes a strip of nearly equal count.
set chains {}
dict for {clock clock_units} $units {
    set indices [lsearch -all -exact $scan_chain_clocks $clock]
    if {![llength $indices]} {
        error "no chain is planned for the [llength $clock_units] flops on $clock"
    }

    # Chains of one clock, west to east by their scan_in pins.
    set ports {}
    foreach index $indices {
        set bbox [[lindex [[$block findBTerm scan_in\[$index\]] getBPins] 0] getBBox]
        lappend ports [list $index [$bbox xCenter]]
    }
    set ports [lsort -integer -index 1 $ports]

    set placed {}
    set total 0
    foreach unit $clock_units {
        set box [[lindex $unit end] getBBox]
        lappend placed [list $unit [$box xCenter] [$box yCenter]]
        incr total [llength $unit]
    }
    set placed [lsort -integer -index 1 $placed]

    set share 0
    set count 0
    set strip {}
    foreach entry $placed {
        lappend strip $entry
        incr count [llength [lindex $entry 0]]
        set port [lindex $ports $share]
        if {$count * [llength $ports] >= ($share + 1) * $total && $share < [llength $ports] - 1} {
            lappend chains [lindex $port 0] $strip
            set strip {}
            incr share
        }
    }
    lappend chains [lindex [lindex $ports $share] 0] $strip
}

# ORDER AND CONNECT
set report [open $build/reports/scan_chains.rpt w]
foreach {index strip} $chains {
    # Bands from the north edge down, west to east and back in turn. Tcl sorts
    # are stable, so the second sort keeps the order within a band.
    set top [[$block getDieArea] yMax]
    set ordered {}
    foreach entry $strip {
        lassign $entry unit x y
        set band [expr {($top - $y) / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $unit $band $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]

    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    foreach entry $ordered {
        foreach inst [lindex $entry 0] {
            [$inst findITerm SE] connect $enable_net
            [$inst findITerm SI] connect $previous
            set out [$inst findITerm QN]
            if {[$out getNet] eq "NULL"} {
                $out connect [odb::dbNet_create $block [$block makeNewNetName]]
            }
            set previous [$out getNet]
            incr length
        }
    }

    # The port is driven from a tie through a buffer. The buffer now takes
    # the chain's end, and ties left without loads go.
    set port [$block findBTerm scan_out\[$index\]]
    set port_driver ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_driver [$iterm getInst]
        }
    }
    if {$port_driver eq ""} {
        $port disconnect
        $port connect $previous
    } else {
        foreach iterm [$port_driver getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $previous
            }
        }
    }
    puts $report "chain $index  [format %5d $length] flops  first [[lindex [lindex $ordered 0] 0 0] getName]  last [[lindex [lindex $ordered end] 0 end] getName]"
}
close $report

# Ties left without loads go, but for the fixed spare and revision cells.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                odb::dbNet_destroy [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
}
