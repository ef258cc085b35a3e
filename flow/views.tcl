source flow/settings.tcl

# one corner a session, because with both loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set tag [dict get {slow ss fast ff} $corner]
set views $build_dir/views
file mkdir $views

load_stage 9_final [list $corner]
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/9_final.spef

write_timing_model -corner $corner -library_name ${design}_$tag $views/${design}_$tag.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/$design.lef
    write_sdc -no_timestamp $views/$design.sdc
}
