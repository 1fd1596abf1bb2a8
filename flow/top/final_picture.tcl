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

# Cells, blocks and the M7 wires, which carry the fill bus over the stack.
# Fillers, the supply mesh and the lower layers are hidden.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/Physical/Fill\ cell false}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
