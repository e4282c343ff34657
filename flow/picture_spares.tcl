# Picture of the routed layout with its spares marked

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
        asap7sc7p5t_28_SL_1x_220121a.lef fakeram_32x46.lef fakeram7_64x28.lef} {
    read_lef $platform/lef/$lef
}
read_def $flow_dir/final.def


# Show the signal wires on M2 to M7 over the cells; the supply grid and the
# fillers would cover them
save_image -width 1600 -area {0 0 182.52 91.26} \
    -display_option {Layers/* false} \
    -display_option {Layers/M2 true} \
    -display_option {Layers/M3 true} \
    -display_option {Layers/M4 true} \
    -display_option {Layers/M5 true} \
    -display_option {Layers/M6 true} \
    -display_option {Layers/M7 true} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $flow_dir/routed_spares.png
