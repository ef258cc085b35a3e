source flow/settings.tcl
load_stage 3_scan_swap

# channel rows are narrower than the tapper's default minimum, and need taps all the same
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo_y \
    -row_min_width 1

# taps under a hard placement blockage serve no cell
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "tap: $removed taps under hard blockages removed"

save_stage 4_tap
