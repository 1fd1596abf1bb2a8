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

# Cells and blocks only, without the wires and the supply grid.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 700 {*}$hidden $::env(IMAGE)
