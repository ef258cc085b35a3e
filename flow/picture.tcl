source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the straps; rails and the lower layers would hide the cells
set hidden {{Layers/M1 false} {Layers/M2 false} {Layers/M3 false} {Layers/M4 false} {Layers/V1 false} {Layers/V2 false} {Layers/V3 false} {Layers/V4 false} {Layers/V5 false} {Layers/V6 false} {Nets/Signal false}}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width {*}[concat {*}[lmap option $hidden {list -display_option $option}]] $::env(PICTURE_PNG)
