source flow/settings.tcl
load_stage 3_scan_swap

# channel rows are narrower than the tapper's default minimum, and need taps all the same
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo_y \
    -row_min_width 1

save_stage 4_tap
