set design celle_ec
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# libraries
set macro_masters {fakeram_256x128 fakeram7_2048x39}
set vt_tags {L R SL}

proc read_libraries {{corners {slow fast}}} {
    global platform_dir lib_dir macro_masters vt_tags
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }

    define_corners {*}$corners
    foreach {corner tag} {slow SS fast FF} {
        if {$corner ni $corners} continue
        foreach vt $vt_tags {
            set flavor ${vt}VT
            if {$vt eq "SL"} { set flavor SLVT }
            foreach group {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                           SEQ_%s_nldm_220123.lib SIMPLE_%s_nldm_211120.lib.gz} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group ${flavor}_$tag]
            }
        }
        # the SRAMs have a typical view only
        foreach master $macro_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

proc load_stage {name {corners {slow fast}}} {
    global build_dir platform_dir
    read_libraries $corners
    read_db $build_dir/$name.odb
    source $platform_dir/setRC.tcl
}

# The functional SDC, with scan_en left free so that shift paths get hold repair too. test_mode keeps
# its functional value, because its paths to the ready outputs are static in both modes and would
# otherwise lead setup repair. Once the tree stands, port delays follow the mean register clock.
proc read_constraints {} {
    global design
    read_sdc constraints/${design}_func.sdc
    unset_case_analysis [get_ports scan_en]
    # scan_en is constant in functional mode and shifts at 100 MHz, so its paths need hold repair alone
    set_false_path -setup -from [get_ports scan_en]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# floorplan
# The die is twice as wide as it is high. One tier of SRAMs beside the full-height kernel table needs
# 618 rows of core (166.86 um), which hold the table's 166.6 um from the first M4 track. Two tiers
# need 631 rows (170.37 um), which hold two 84 um tiers and a gap of more than 2.16 um.
set macro_arrangement single_tier
set die_height [expr {$macro_arrangement eq "two_tier" ? 172.62 : 169.02}]
set die_width [expr {2 * $die_height}]
set core_margin 1.08
set site asap7sc7p5t

# macro field, west to east
# Two tiers have history pairs and singles, coefficient pairs and the kernel table in columns, with
# a product channel between the coefficient columns. One tier along the south edge has the SRAMs in
# pairs that face a channel of their own and the kernel table at the east end, facing west. Its west
# region holds capture, configuration, alignment and the south pins. Channels of 6 um overflowed in
# global routing, and SRAMs that touched back to back broke M4 spacing.
set west_band [expr {$macro_arrangement eq "two_tier" ? 12.96 : 26.7}]
set history_channel 12.0
set product_channel 40.0
set sram_channel 9.0
set macro_gap 0.5
set history_pattern {*u_history*}
set coef_pattern {*u_coef*}
set kernel_master fakeram7_2048x39
set sram_master fakeram_256x128
set tier_gap_min 2.16
set pin_clearance 2.0

# room at the SRAM pins for hold buffers, and at the channel mouths for routing
set pin_strip_width 3.0
set mouth_depth 5.4
set macro_halo 1.08
# rows between the tiers are cut whole, which keeps the gap free of cells
set macro_halo_y 3.0

# pins by side
set pin_sides {
    left   {tx_valid tx_ready tx_type* tx_data* pt_in*}
    top    {us_valid us_ready us_first us_tag* us_data* res_valid res_ready res_first res_flags* res_data*}
    right  {pt_out*}
    bottom {smp_clk core_rst_n smp_rst_n ts_valid ts_kind ts_tag* ts_cp* ts_time* scan_en test_mode scan_in* scan_out*}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set layer_adjustment 0.25

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
# each net has a strap on M5, M6 and M7 every 5.4, 5.4 and 10.8 um; with straps twice as far apart the
# drop reached 4.1% at the macro columns' north and south ends, where the SRAM supply current comes up
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set kernel_free_tracks 450

# pass-through stages, beside the pt_in pins and west of the kernel table
set pass_first_pattern {^u_passthrough\.first_q\[([0-9]+)\]}
set pass_second_pattern {^u_passthrough\.second_q\[([0-9]+)\]}
set pass_first_x 1.0
set pass_second_gap 8.0
set pass_reach 20.0

# scan
set scan_chains 16
set smp_chain 15
set sync_pattern {*u_sync*stage1_q*}
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_band_height 20.0
set scan_end_choice 200

# placement
set place_density 0.68
set port_buffer BUFx2_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4* CKINVDC*}
# Hold repair leaves out the two fastest delay cells. At FF an HB1xp67 gives 13 ps in 0.22 um of row
# and an HB4xp67 36 ps in 0.38 um, so each repair takes fewer cells.
set hold_buffers {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# SLVT is free only inside setup repair
set slvt_cells {*_ASAP7_75t_SL}

# clock tree
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_cluster_size 20
set clock_cluster_diameter 30
set clock_port_window 8
set clock_port_reach 25
set sram_clock_pin clk
set clock_leaf_limit 24
# the slow corner's edges are never sharper than the typical corner's, where sign-off asks 60 ps
set clock_slew_limit 60

# worst slew on register clock pins over the loaded corners, without the SRAMs
proc clock_slew_report {limit} {
    global macro_masters
    set worst 0
    set worst_pin ""
    set over 0
    set pins 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
        incr pins
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    list $worst $worst_pin $over $pins
}

# repair
set setup_margin 10
# Hold is repaired after the tree only where it fails, and to the margin on the global routes, so that
# each hold cell goes in once. On this layout the flow's extracted hold at FF came out within 0.3 ps of
# the repaired figure, and sign-off read 2.8 ps less than the flow (run r08), so 10 ps leaves about 7.
set cts_hold_margin 0
set hold_margin 10
set slew_margin 20

# final
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
