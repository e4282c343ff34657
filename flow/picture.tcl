# Picture of the placed layout

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
        asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram7_64x28.lef} {
    read_lef $platform/lef/$lef
}
read_def $flow_dir/6_place.def

# Show cells, macros, pins and the M5 straps; the rails and upper straps would
# hide the cells
save_image -width 1600 \
    -display_option {Layers/* false} \
    -display_option {Layers/M4 true} \
    -display_option {Layers/M5 true} \
    $flow_dir/placed.png
