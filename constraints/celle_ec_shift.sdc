# times in ps, capacitance in fF

# clocks
# both clocks come from the tester at 100 MHz while the chains shift
set core_period 10000
set smp_period 10000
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
# shift mode holds the scan enable high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# shift mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# port budgets, every port at 40% of its clock
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set smp_edge [at_mean_arrival smp_clk]
set core_budget [expr {0.4 * $core_period}]
set smp_budget [expr {0.4 * $smp_period}]

# core_clk ports
set core_inputs [get_ports {tx_valid tx_type[*] tx_data[*] us_valid us_first us_tag[*] us_data[*] res_ready pt_in[*] scan_en test_mode}]
set core_outputs [get_ports {tx_ready us_ready res_valid res_first res_flags[*] res_data[*] pt_out[*]}]
set_input_delay {*}$core_edge -min 0 $core_inputs
set_input_delay {*}$core_edge -max $core_budget $core_inputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_output_delay {*}$core_edge -max $core_budget $core_outputs

# smp_clk ports
set smp_inputs [get_ports {ts_valid ts_kind ts_tag[*] ts_cp[*] ts_time[*]}]
set_input_delay {*}$smp_edge -min 0 $smp_inputs
set_input_delay {*}$smp_edge -max $smp_budget $smp_inputs

# scan chains
# chain 15 holds the smp_clk registers
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -max $core_budget [get_ports $core_scan_in]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -max $core_budget [get_ports $core_scan_out]
set_input_delay {*}$smp_edge -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$smp_edge -max $smp_budget [get_ports {scan_in[15]}]
set_output_delay {*}$smp_edge -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$smp_edge -max $smp_budget [get_ports {scan_out[15]}]

# asynchronous resets
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$core_edge -max $core_budget [get_ports core_rst_n]
set_input_delay {*}$smp_edge -min 0 [get_ports smp_rst_n]
set_input_delay {*}$smp_edge -max $smp_budget [get_ports smp_rst_n]
# With test_mode high each reset pin drives the synchronous resets of its domain through the bypass,
# and the catch registers' clears as in functional mode. The tester holds both pins inactive for the
# whole shift, so they get one period beyond the port budget and no hold check.
set_max_delay -ignore_clock_latency [expr {$core_budget + $core_period}] -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [expr {$smp_budget + $smp_period}] -from [get_ports smp_rst_n]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]

# clock crossing
# descriptor fifo gray pointers, fifo data and the flush handshake are synchronized, so only their skew is bounded, to one functional core period
if {![info exists ::env(CORE_PERIOD)]} {
    error "constraints: CORE_PERIOD is not set, so the speed grade is unknown"
}
set functional_period $::env(CORE_PERIOD)
set_max_delay -ignore_clock_latency $functional_period -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_max_delay -ignore_clock_latency $functional_period -from [get_clocks smp_clk] -to [get_clocks core_clk]
# the same crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
