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
    foreach {corner tag} {slow SS fast FF typical TT} {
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
# 618 rows (166.86 um), which hold the table's 166.6 um from the first M4 track. The block has no core
# ring, so the rows are inset only as far as the grid's shapes reach past their outer edges: the strap
# vias on the outer rails stand 23 nm beyond them. Across, 6,180 sites leave 48 nm at each end.
set rows 618
set row_sites 6180
set core_inset_y 0.024
set die_height [expr {$rows * 0.27 + 2 * $core_inset_y}]
set die_width [expr {2 * $die_height}]
set core_inset_x [expr {($die_width - $row_sites * 0.054) / 2}]
set site asap7sc7p5t

# macro field, west to east
# The SRAMs stand in pairs that face a channel of their own, and the kernel table at the east end
# faces west. The west band holds capture, configuration, alignment and the south pins, and takes what
# the field leaves of the core, less the strip east of the table where the pt_out pins drop to M4.
# Channels of 6 um overflowed in global routing, and SRAMs that touched back to back broke M4 spacing.
set west_band 20.5
set sram_channel 9.0
# Up to about 455 nets pass 20 to 40 um up the channels between history SRAMs 1 to 6 (read data going
# north, write data south), against about 435 tracks at the router's adjusted capacity in 9.5 um.
# Those three channels are 1.5 um wider.
set history_channel 10.5
set wide_channel_pairs 3
set macro_gap 0.5
set history_pattern {*u_history*}
set coef_pattern {*u_coef*}
set kernel_master fakeram7_2048x39
set sram_master fakeram_256x128
set pin_clearance 2.0

# room at the SRAM pins for hold buffers, and at the channel mouths for routing
set pin_strip_width 3.0
set mouth_depth 5.4
set macro_halo 1.08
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
set m5_offset 2.16
set m5_spacing 0.072
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 2.16
set m7_width 0.544
set m7_pitch 10.8
set kernel_free_tracks 450

# pass-through stages, beside the pt_in pins and west of the kernel table
set pass_first_pattern {^u_passthrough\.first_q\[([0-9]+)\]}
set pass_second_pattern {^u_passthrough\.second_q\[([0-9]+)\]}
set pass_first_x 1.0
set pass_second_gap 8.0
set pass_reach 20.0

# SRAM read registers. The placer puts them where their wires are shortest, which for up to a third of a
# history SRAM's is beside the read-mux cells that they feed. Held in front of their SRAM's pins through
# every global placement (place) or through the first alone (first), they cost setup slack, hold cells
# and global-route overflow (Design plan, section Floorplan), so the release leaves them free (none).
# READ_REGISTER_HOLD in the environment repeats those trials in a build folder of their own.
set read_register_pattern {*.u_sram.rdata*}
set read_register_reach 8.0
set read_register_hold none
if {[info exists ::env(READ_REGISTER_HOLD)]} {
    set read_register_hold $::env(READ_REGISTER_HOLD)
}
if {$read_register_hold ni {none first place}} {
    error "settings: read_register_hold is '$read_register_hold', not none, first or place"
}

# scan
set scan_chains 16
set smp_chain 15
set sync_pattern {*u_sync*stage1_q*}
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_band_height 20.0
set scan_end_choice 200
# A chain head is a port register of scan_in in functional mode, so it is no flop behind a clock gate
# and no SRAM read register, whose gated branches may reach far from the mean clock.
set scan_head_exclude {*.u_sram.rdata*}

# spare cells
# Groups stand on spare_lines lines over the core height and every spare_reach or less along each free
# stretch of a line, so that every register of the control units has two groups within spare_reach.
# Design plan, section Spare cells, derives the reach, the mix and the count of 45 groups.
set spare_pattern {spare_*}
set spare_reach 50.0
set spare_lines 6
set spare_groups 45
# master, count, and the tie cell of the group that holds its inputs; the ties come first
set spare_mix {
    TIELOx1_ASAP7_75t_R   1 source
    TIEHIx1_ASAP7_75t_R   1 source
    NAND2x1_ASAP7_75t_L   8 tiehi
    NOR2x1_ASAP7_75t_L    8 tielo
    INVx1_ASAP7_75t_L     2 tielo
    AOI21x1_ASAP7_75t_L   1 tiehi
    OAI21x1_ASAP7_75t_L   1 tielo
    XOR2x2_ASAP7_75t_L    1 tielo
    XNOR2x2_ASAP7_75t_L   1 tiehi
    BUFx4_ASAP7_75t_L     1 tielo
    DFFHQNx1_ASAP7_75t_L  1 tielo
}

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
# gates whose registers must be clocked no later than the registers that launch into them
set early_gate_pattern {*u_gate_slot*}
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
