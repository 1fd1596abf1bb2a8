set platform $::env(PLATFORM_DIR)
set views $::env(TILE_VIEWS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $views/mxu_tile.lef
read_def $::env(DEF)

# The north band, with the wires of the patch's nets alone. The other nets
# lose their wires in this session only, so that the new ones stand out.
foreach net [[ord::get_db_block] getNets] {
    if {![string match eco_* [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set options {}
foreach layer {M1 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/Physical/Fill\ cell false}
save_image -area {0 386 121.878 406.89} -width $::env(WIDTH) {*}$options $::env(IMAGE)
