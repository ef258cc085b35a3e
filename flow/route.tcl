source flow/settings.tcl
source flow/spares.tcl
load_stage 7_cts
set ::clock_tree_built 1
read_constraints

set_dont_use $dont_use_cells
set_dont_use $slvt_cells
unset_dont_use $hold_buffers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_wire_rc -clock -layer M5

# an overflow in global routing stops the flow here, with the congestion report in place
set congestion $build_dir/reports/8_congestion.rpt
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion -guide_file $build_dir/8_route.guide} message]} {
    puts "route: global route failed: $message"
    if {[file exists $congestion]} {
        puts "route: congestion in $congestion"
    }
    save_stage 8_global_route_failed
    exit 1
}

# overflow is counted against the adjusted capacity, edge by edge, and the run goes on while
# real tracks remain, because detailed routing can still use them
proc report_overflow {congestion} {
    set edges 0
    set tracks 0
    if {[file exists $congestion]} {
        set channel [open $congestion]
        while {[gets $channel line] >= 0} {
            if {[regexp {congestion:([0-9]+)} $line -> over]} {
                incr edges
                incr tracks $over
            }
        }
        close $channel
    }
    return "$tracks tracks over the adjusted capacity on $edges gcell edges"
}
puts "route: global route overflow [report_overflow $congestion]"

# repair on the global routes, then the routes of the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
# the SLVT release must not free the sizes and cells that are barred in every flavor
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
unset_dont_use $hold_buffers
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
puts "route: global route overflow after repair [report_overflow $congestion]"

# the pass-through middle hop on its global routes
source flow/pass_through.tcl
report_pass_wires $build_dir/reports/8_pass_through_global.rpt global_route

# antennas, where the rules ask for them
set antennas [check_antennas -report_file $build_dir/reports/8_antenna_global.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only -ratio_margin 30
}

# reports at global route
estimate_parasitics -global_routing
set report $build_dir/reports/8_global_route.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
puts "route: global route, setup at slow wns [format %.1f [worst_slack -max -corner slow]] ps, tns [format %.1f [total_negative_slack -max -corner slow]] ps; hold at fast [format %.1f [worst_slack -min -corner fast]] ps"

set drc_report $build_dir/reports/8_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# the router writes one marker a violation, and an empty report on a clean route
if {![file exists $drc_report]} {
    error "the router wrote no $drc_report"
}
set violations 0
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
    if {[string match -nocase "*violation type*" $line]} {
        incr violations
    }
}
close $channel
set channel [open $build_dir/reports/8_route_drc_count.txt w]
puts $channel $violations
close $channel
puts "route: drc violations $violations"
set antennas [check_antennas -report_file $build_dir/reports/8_antenna.rpt]
puts "route: antenna violations $antennas"
report_pass_wires $build_dir/reports/8_pass_through.rpt detailed_route

check_spares route
save_stage 8_route
