source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

read_db $build/5_place.odb
read_sdc $sdc(func)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PORT BUFFERS
# Every port that switches must meet buffers alone. Where an input already
# meets a buffer, the new one goes ahead of its other loads only, so a B bit
# still crosses the tile through a single buffer.
proc is_buffer {iterm} {
    set master [[$iterm getInst] getMaster]
    get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer
}

# A B input's buffer drives two select inputs of one column within 10 um,
# so it takes the smallest strength, which halves its internal power.
set port_buffer BUFx4f_ASAP7_75t_R
set b_port_buffer BUFx2_ASAP7_75t_R
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set others {}
    foreach iterm [$net getITerms] {
        if {![is_buffer $iterm]} {
            lappend others [$iterm getName]
        }
    }
    if {![llength $others]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    if {[$bterm getIoType] eq "INPUT" && [llength $others] < [llength [$net getITerms]]} {
        set cell [expr {[string match b_in* [$bterm getName]] ? $b_port_buffer : $port_buffer}]
        insert_buffer -load_pins $others -buffer_cell $cell -location [list $x $y] \
            -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
            -buffer_name port_buffer -net_name port_net
    }
}

# Output port nets
# A buffer inserted on a net drives all of its loads, so where an output's
# driver also feeds logic inside the tile, that logic is moved back to the
# buffer's input. The port's wire outside the tile then loads no internal
# path, which the tile's timing views could not show.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![string match port_buffer* [$driver getName]] || ![llength $loads]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
}

# B feedthrough buffers at the north edge
# The tile's own buffer then drives the wire across the tile, and the weak
# driver outside a short one. Each buffer is set to x3 SLVT and kept from the
# repairs, because the layout timer reads b_out about 24 ps below sign-off and
# setup repair otherwise takes the buffers to x6 for slack that sign-off
# already has. The leakage recovery still chooses their threshold voltage.
# The buffers of the four B rows of a bit take turns over feedthrough_rows
# rows from the north edge, so that their supply current spreads.
set feedthrough_buffer [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
foreach bterm [$block getBTerms] {
    if {![regexp {^b_out\[(\d+)\]$} [$bterm getName] -> index]} continue
    set b_row [expr {$index / ($columns * 8)}]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $inst swapMaster $feedthrough_buffer
            $inst setDoNotTouch 1
            [$bterm getNet] setDoNotTouch 1
            set pin [[lindex [$bterm getBPins] 0] getBBox]
            set height [[$inst getMaster] getHeight]
            $inst setLocation [expr {[$pin xCenter] - [[$inst getMaster] getWidth] / 2}] \
                [expr {[$core yMax] - $height * (1 + $b_row % $feedthrough_rows)}]
        }
    }
}
detailed_placement

# CLOCK TREE
# The tree is sized with M5's resistance, on which it is routed, since the
# platform's clock wire estimate is nearly three times as high. SLVT buffers
# keep the insertion delay short, because the derates act on the whole latency
# of the port budgets' reference register, and the B feedthrough needs that
# room for its setup and hold checks.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -max_skew 15 -no_timing
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands. scan_en is left free, so that shift paths
# get hold repair too.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage_report 6_cts
write_db $build/6_cts.odb
