source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common.tcl]

read_db $build/3_scan.odb

# TAPS
# The tap rule allows 30 um from any cell to a tap along both of its wells.
# Taps also close every row at both ends.
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 and M2 follow the rails. One M5 pair runs down the middle of each column
# slice, between its two register stacks. The M6 pairs across the tile are its
# supply pins, which the top reaches from above through via stacks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set slice_pitch [expr {double([$core xMax] - [$core xMin]) / $columns / $dbu}]
set m5_width 0.216
set m5_spacing 0.072
set m5_offset [expr {($slice_pitch - 2 * $m5_width - $m5_spacing) / 2}]
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch $strap_pitch_m6
set m6_offset [expr {($m6_pitch - 2 * $m6_width - $m6_spacing) / 2}]

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $slice_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_db $build/4_pdn.odb
