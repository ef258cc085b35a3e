source flow/settings.tcl
load_stage 5_pdn
read_constraints

set_dont_use $dont_use_cells
set_dont_use $slvt_cells
unset_dont_use $hold_buffers
set_routing_layers -signal $signal_layers -clock $clock_layers
# clock wires go on M5, which the stock estimate would take at 51 ohm/um
set_wire_rc -clock -layer M5

# pass-through stages, beside their pins
source flow/pass_through.tcl
place_pass_registers

# spare groups before any placement, so that the logic flows around them
source flow/spares.tcl
place_spares

# SRAM read registers in their channel when held, after the spares so that they take free sites
source flow/read_registers.tcl
if {$read_register_hold ne "none"} {
    place_read_registers
}

# first placement, for the chain order only
global_placement -density $place_density -skip_initial_place
source flow/scan_stitch.tcl
stitch_chains 0
if {$read_register_hold eq "first"} {
    release_read_registers
}

# a buffer at every port but the clocks, after the chains so that scan_out gets one behind its gate
buffer_ports -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk smp_clk}} continue
    set buffered [expr {[llength [$net getITerms]] == 1}]
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    # buffer_ports leaves out inputs under case analysis, such as test_mode, and setup repair takes
    # the buffer of a constant net away again unless it is held
    if {!$buffered} {
        set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $port_buffer]
    }
}

place_pass_buffers
place_pin_buffers scan_in*

global_placement -density $place_density -timing_driven -routability_driven -incremental
estimate_parasitics -placement
repair_design
release_pass_cells
detailed_placement

# setup repair, the one step that may bring in SLVT
estimate_parasitics -placement
# the SLVT release must not free the sizes and cells that are barred in every flavor
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
unset_dont_use $hold_buffers
repair_timing -setup
set_dont_use $slvt_cells
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at the slow corner, with the SDC's derates
estimate_parasitics -placement
set report $build_dir/reports/6_place.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $report
report_checks -path_delay min -corner slow -group_path_count 5 >> $report
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts "place: setup at slow, wns [format %.1f $wns] ps, tns [format %.1f $tns] ps; hold at fast [format %.1f $hold] ps"
report_design_area
puts "place: instances [llength [get_cells *]]"
check_spares place
report_read_registers place

save_stage 6_place
