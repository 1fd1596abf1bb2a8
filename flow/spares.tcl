# SPARE CLUSTER
# One cluster holds what a small fix needs: a register bit with its scan flop,
# an AND for its reset, an AO22 and two inverters for its load enable (the
# flop gives QN only), next-state gates, a decoder term, a comparator bit,
# and a buffer for a repaired net. All are regular VT. Every input sits on the
# cluster's own tie cell and every output is left open.
set spare_mix {
    flop   SDFHx1_ASAP7_75t_R
    and    AND2x2_ASAP7_75t_R
    ao22   AO22x1_ASAP7_75t_R
    nand_0 NAND2x1_ASAP7_75t_R
    nand_1 NAND2x1_ASAP7_75t_R
    nor_0  NOR2x1_ASAP7_75t_R
    nor_1  NOR2x1_ASAP7_75t_R
    aoi21  AOI21x1_ASAP7_75t_R
    oai21  OAI21x1_ASAP7_75t_R
    nand3  NAND3x1_ASAP7_75t_R
    xnor   XNOR2x1_ASAP7_75t_R
    inv_0  INVx2_ASAP7_75t_R
    inv_1  INVx2_ASAP7_75t_R
    buf    BUFx2_ASAP7_75t_R
    tie    TIELOx1_ASAP7_75t_R
}

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_placed {}

# Spans of every fixed cell by row, which spares must not cover.
proc spare_taken {} {
    set taken [dict create]
    foreach inst [$::spare_block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    return $taken
}
set spare_spans [spare_taken]

# The row that spans x and lies nearest to y, all in database units, and the
# row that abuts it towards the box's middle when pair is set.
proc spare_row {x y} {
    set best ""
    foreach row [$::spare_block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x >= [$box xMax]} continue
        set distance [expr {abs([$box yMin] + [$box dy] / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "no row spans x [expr {double($x) / $::spare_dbu}] um"
    }
    return [lindex $best 1]
}

# First free x at or after start in a row for a cell of the given width.
proc spare_site {row start width} {
    set box [$row getBBox]
    set step [$row getSpacing]
    set x [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $step)) * $step}]
    set spans [expr {[dict exists $::spare_spans [$box yMin]] ? [dict get $::spare_spans [$box yMin]] : {}}]
    while {$x + $width <= [$box xMax]} {
        set clash ""
        foreach span $spans {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clash [lindex $span 1]
            }
        }
        if {$clash eq ""} {
            return $x
        }
        set x [expr {[$box xMin] + int(ceil(double($clash - [$box xMin]) / $step)) * $step}]
    }
    error "row [$row getName] has no free site after [expr {double($start) / $::spare_dbu}] um"
}

# Places a cell on a row at a free site from start on, fixed and untouchable.
proc spare_put {inst row start} {
    set box [$row getBBox]
    set width [[$inst getMaster] getWidth]
    set x [spare_site $row $start $width]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict lappend ::spare_spans [$box yMin] [list $x [expr {$x + $width}]]
    lappend ::spare_placed $inst
    return [expr {$x + $width}]
}

# A cluster of the mix centred on x and y in microns, over two abutting rows.
proc spare_cluster {name x y} {
    set x [expr {round($x * $::spare_dbu)}]
    set y [expr {round($y * $::spare_dbu)}]
    set first [spare_row $x $y]
    set height [[$first getBBox] dy]
    set second [spare_row $x [expr {[[$first getBBox] yMin] + ($y > [[$first getBBox] yCenter] ? 3 : -1) * $height / 2}]]
    if {$second eq $first} {
        error "cluster $name has only one row at its place"
    }

    set db [ord::get_db]
    set net [odb::dbNet_create $::spare_block ${name}_low]
    set insts {}
    set total 0
    foreach {role master_name} $::spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $::spare_block $master ${name}_$role]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                $iterm connect $net
            } elseif {[[$iterm getMTerm] getName] eq "L"} {
                $iterm connect $net
            }
        }
        lappend insts $inst
        incr total [$master getWidth]
    }
    $net setDoNotTouch 1

    # Half the width on each row, each half centred on x.
    set half 0
    set rows [list $first {} $second {}]
    foreach inst $insts {
        set row [expr {$half < $total / 2 ? $first : $second}]
        dict lappend rows $row $inst
        incr half [[$inst getMaster] getWidth]
    }
    dict for {row members} $rows {
        set width 0
        foreach inst $members {
            incr width [[$inst getMaster] getWidth]
        }
        set cursor [expr {$x - $width / 2}]
        foreach inst $members {
            set cursor [spare_put $inst $row $cursor]
        }
    }
    return $insts
}

# Even spread of count places over a box in microns, as {x y} pairs.
proc spare_spread {box count} {
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set columns [expr {min($count, max(1, round(sqrt($count * $width / $height))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        set row [expr {$index / $columns}]
        set in_row [expr {min($columns, $count - $row * $columns)}]
        set column [expr {$index % $columns}]
        lappend places [list [expr {$x0 + ($column + 0.5) * $width / $in_row}] \
            [expr {$y1 - ($row + 0.5) * $height / $rows}]]
    }
    return $places
}

# Spare map: instance, master, place, orientation and the net on each pin.
proc spare_map {path insts} {
    set out [open $path w]
    puts $out "# instance\tmaster\tx_um\ty_um\torient\tstatus\tpins"
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        lassign [$inst getLocation] x y
        set pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend pins [$mterm getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
        }
        puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $::spare_dbu}] [expr {double($y) / $::spare_dbu}] [$inst getOrient] \
            [$inst getPlacementStatus] [join [lsort $pins] " "]]
    }
    close $out
}

proc spare_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($::spare_dbu * $::spare_dbu)}]
    }
    return $area
}
