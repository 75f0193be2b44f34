# Picture of a layout for the README: reads the kit's LEFs and a DEF, writes a PNG
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# cells and macros, without the supply straps that would cover them
save_image -resolution 1.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    $::env(LAYOUT_PNG)
