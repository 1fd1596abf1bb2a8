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

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -width 900 $::env(IMAGE)
