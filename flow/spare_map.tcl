read_db $::env(DATABASE)
source [file join [file dirname [info script]] spares.tcl]

# Spare cells and the revision tie cells of the ID register
set insts {}
foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [regexp {\.u_bit\.u_tie_(high|low)$} $name]} {
        lappend insts $inst
    }
}
if {![llength $insts]} {
    error "$::env(DATABASE) holds no spare cells"
}
spare_map $::env(MAP) $insts
