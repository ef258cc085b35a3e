# gatesyn tools/synth.tcl NETLIST THREADS SDC RTL_FILES..
lassign $argv netlist threads sdc
set rtl_files [lrange $argv 3 end]

set_thread_count $threads

# libraries: slow corner, LVT and RVT only, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_2048x39.lib]

# DFFHQx4 has no scan twin, scan flops come in after the floorplan
set_dont_use {*DFFHQx4_* *DFFLQx4_* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers stay as written, never joined or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top celle_ec {*}$rtl_files
# the constraints take the grade's period and port budgets from the environment, and an SDC line that
# fails only warns here
foreach setting {CORE_PERIOD TX_BUDGET UPSTREAM_BUDGET RESIDUAL_BUDGET PASS_THROUGH_BUDGET SCAN_BUDGET} {
    if {![info exists ::env($setting)]} {
        error "synthesis: $setting is not set, so the speed grade is unknown"
    }
}
read_sdc -read_dir /opt/signoff $sdc

# the gate of each reset pin with test_mode stays a net of its own (rtl/ec_reset_sync.sv), so that case
# analysis on test_mode blocks the pin in functional mode; merged into the select it once took a redundant
# term that did not
set_dont_touch [get_nets {u_core_reset.pin_reset u_smp_reset.pin_reset}]

synthesize
report_results
report_cell_usage
write_netlist $netlist
