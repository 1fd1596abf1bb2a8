source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

# HARD BLOCKS
# The tile's view is a placement-stage estimate until the tile is routed. The
# SRAM macros have a typical view only, which the constraints derate.
read_liberty $views/mxu_tile_SS.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Puts the units of a band that are in no group yet into the band's group.
proc fill_band {band} {
    global band_units
    set block [ord::get_db_block]
    set group [$block findGroup $band]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [matches [$inst getName] $band_units($band)]} {
            $group addInst $inst
        }
        if {[$inst getGroup] eq $group} {
            incr count
        }
    }
    return $count
}
