# KIT VIEWS
# The ASAP7 files that the layout stages, the views, the pictures and the project's timing checks
# read: the technology and cell LEFs with the level's macros and blocks, and the cells' Liberty at
# one corner in the three flavours. Extra arguments to read_kit_liberty go to each read_liberty
# (a -corner of a multi-corner session).
proc read_kit_lefs {platform macros blocks} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef $block.lef
    }
}

proc read_kit_liberty {lib_dir kit_corner args} {
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
        read_liberty {*}$args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
        read_liberty {*}$args $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    }
}
