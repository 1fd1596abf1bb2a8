set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# Cells and the upper routing layers. Fillers and the lower layers are hidden,
# so the column slices and the free room show.
set options {}
foreach layer {M1 M2 M3} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/Physical/Fill\ cell false}
save_image -width 900 {*}$options $::env(IMAGE)
