source flow/settings.tcl
source flow/spares.tcl
load_stage 8_route
set ::clock_tree_built 1
read_constraints

# fillers alone, because decap placed after routing can break spacing to the wires
filler_placement $filler_cells
global_connect
check_placement -verbose

check_spares final

# the database and the DEF are written before extraction, which drops the router's patches
save_stage 9_final

# fillers have no Liberty view, so the netlist leaves them out by master name
set filler_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $filler_cells {
            if {[string match $pattern [$master getName]]} {
                lappend filler_masters [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $filler_masters $build_dir/9_final.v

# ASAP7 has one set of RC rules, so one SPEF serves both corners. It is read into each corner on its
# own, because a single read left hold at the fast corner several ps away from sign-off's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/9_final.spef
}

set report $build_dir/reports/9_final.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_clock_skew -corner slow >> $report
report_clock_skew -corner fast >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
puts "final: setup at slow, wns [format %.1f $wns] ps, tns [format %.1f $tns] ps; hold at fast [format %.1f $hold] ps, tns [format %.1f $hold_tns] ps"
report_design_area
puts "final: instances [llength [get_cells *]], fillers [llength [get_cells -filter "ref_name =~ FILLER*"]]"
