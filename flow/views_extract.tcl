source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/9_final.def

# The kit gives its via resistances to the estimates alone, so they are set on the cut layers here
# for the extraction. The values are in kilohms, the unit of the kit's libraries.
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
    }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
