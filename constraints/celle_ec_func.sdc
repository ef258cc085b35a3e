# times in ps, capacitance in fF

# The speed grade sets the core period and the port budgets. They stand in the grade's sign-off
# configuration, and the build, sign-off and the views all pass them in the environment, so that one
# file serves both grades.
foreach setting {CORE_PERIOD TX_BUDGET UPSTREAM_BUDGET RESIDUAL_BUDGET PASS_THROUGH_BUDGET SCAN_BUDGET} {
    if {![info exists ::env($setting)]} {
        error "constraints: $setting is not set, so the speed grade is unknown"
    }
}
set core_period $::env(CORE_PERIOD)
set smp_period 4882.8

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]

set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks smp_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk smp_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM models are typical only, so their arcs carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# mode
# functional mode holds the scan enable and the reset bypass low
set_case_analysis 0 [get_ports scan_en]
# functional mode runs the reset synchronizers
set_case_analysis 0 [get_ports test_mode]

# port budgets against the mean register clock
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set smp_edge [at_mean_arrival smp_clk]

# The outside budgets are shares of the core period, 40% at the transmit port, 45% upstream and for
# the residual, 55% for the pass-through. celle_ec takes the specification's figures, those shares
# rounded down to the ps (296, 333 and 407 ps), and celle_ec_1500 the exact shares (266.68, 300.015
# and 366.685 ps). They are read as the grade gives them and never derived here from the period.
set tx_budget $::env(TX_BUDGET)
set us_budget $::env(UPSTREAM_BUDGET)
set res_budget $::env(RESIDUAL_BUDGET)
set pt_budget $::env(PASS_THROUGH_BUDGET)

# transmit and configuration
set_input_delay {*}$core_edge -min 0 [get_ports {tx_valid tx_type[*] tx_data[*]}]
set_input_delay {*}$core_edge -max $tx_budget [get_ports {tx_valid tx_type[*] tx_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports tx_ready]
set_output_delay {*}$core_edge -max $tx_budget [get_ports tx_ready]

# upstream subcarriers
set_input_delay {*}$core_edge -min 0 [get_ports {us_valid us_first us_tag[*] us_data[*]}]
set_input_delay {*}$core_edge -max $us_budget [get_ports {us_valid us_first us_tag[*] us_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports us_ready]
set_output_delay {*}$core_edge -max $us_budget [get_ports us_ready]

# residual
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_input_delay {*}$core_edge -max $res_budget [get_ports res_ready]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_first res_flags[*] res_data[*]}]
set_output_delay {*}$core_edge -max $res_budget [get_ports {res_valid res_first res_flags[*] res_data[*]}]

# pass-through
set_input_delay {*}$core_edge -min 0 [get_ports {pt_in[*]}]
set_input_delay {*}$core_edge -max $pt_budget [get_ports {pt_in[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {pt_out[*]}]
set_output_delay {*}$core_edge -max $pt_budget [get_ports {pt_out[*]}]

# timestamps
set_input_delay {*}$smp_edge -min 0 [get_ports {ts_valid ts_kind ts_tag[*] ts_cp[*] ts_time[*]}]
set_input_delay {*}$smp_edge -max 2440 [get_ports {ts_valid ts_kind ts_tag[*] ts_cp[*] ts_time[*]}]

# scan ports, at 40% of the clock of their chain (296.28 ps in celle_ec, 266.68 ps in celle_ec_1500)
# chain 15 holds the smp_clk registers
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan $::env(SCAN_BUDGET)
set smp_scan [expr {0.4 * $smp_period}]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_edge -max $core_scan [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -max $core_scan [get_ports $core_scan_out]
set_input_delay {*}$smp_edge -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$smp_edge -max $smp_scan [get_ports {scan_in[15]}]
set_output_delay {*}$smp_edge -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$smp_edge -max $smp_scan [get_ports {scan_out[15]}]

# asynchronous resets
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$core_edge -max $core_scan [get_ports core_rst_n]
set_input_delay {*}$smp_edge -min 0 [get_ports smp_rst_n]
set_input_delay {*}$smp_edge -max $smp_scan [get_ports smp_rst_n]
# Each reset pin reaches only the asynchronous clears of the two catch registers in its synchronizer,
# whose release passes two more stages, so a late release costs a cycle and never a wrong state. The
# pins therefore get one period of their clock beyond the port budget and no removal check.
set_max_delay -ignore_clock_latency [expr {$core_scan + $core_period}] -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [expr {$smp_scan + $smp_period}] -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]

# clock crossing
# descriptor fifo gray pointers, fifo data and the flush handshake are synchronized, so only their skew is bounded, to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks smp_clk] -to [get_clocks core_clk]
# the same crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
