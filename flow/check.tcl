source flow/settings.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "8_route"}]
set unmatched_pattern $::env(SDC_UNMATCHED)
set constraint_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [list constraints/${design}_func.sdc constraints/${design}_shift.sdc]}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set results {}

proc record {key ok detail} {
    global results
    lappend results [list $key $ok $detail]
    puts "flow_check: $key [expr {$ok ? {pass} : {FAIL}}] $detail"
}

load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints are read as sign-off reads them, with their warnings kept, because a name that matches
# nothing only warns. read_sdc adds to what is loaded, so the functional SDC is read and timed first.
set ::clock_tree_built 1
proc read_checked {sdc} {
    global unmatched_pattern
    with_output_to_variable text [list read_sdc $sdc]
    set unmatched {}
    foreach line [split $text \n] {
        if {[regexp -- $unmatched_pattern $line]} {
            lappend unmatched [string trim $line]
        }
    }
    record flow_sdc_unmatched [expr {![llength $unmatched]}] "[file tail $sdc]: [llength $unmatched] unmatched [lindex $unmatched 0]"
}
read_checked [lindex $constraint_files 0]
set_propagated_clock [all_clocks]

with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set channel [open $build_dir/reports/flow_check_setup.rpt w]
puts -nonewline $channel $text
close $channel
set lines [lsearch -all -inline -not [split [string trim $text] \n] {}]
record flow_unconstrained [expr {![llength $lines]}] "[llength $lines] lines from check_setup [lindex $lines 0]"

# In functional mode test_mode = 0 blocks the scan bypass, so a reset pin reaches the registers of its own
# synchronizer alone. A path to any other endpoint means that synthesis merged the bypass into logic
# where the case analysis no longer blocks it.
set reset_paths [find_timing_paths -from [get_ports {core_rst_n smp_rst_n}] -path_delay max -group_path_count 20 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set strays {}
foreach path $reset_paths {
    set pin [get_property $path endpoint]
    set endpoint [get_full_name $pin]
    if {[string match {u_*_reset.*} $endpoint]} continue
    # the gate where the case analysis stops a path can show as its end
    if {![$pin is_top_level_port] && ![regexp {^(SDF|DFF|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend strays $endpoint
}
record flow_reset_paths [expr {[llength $reset_paths] && ![llength $strays]}] \
    "[llength $reset_paths] worst paths from the reset pins, [llength $strays] beyond their synchronizers [lindex $strays 0]"

# macros fixed, inside the core, on the manufacturing grid and apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend faults "[$inst getName] is off the [expr {double($grid) / $dbu}] um grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
record flow_macros [expr {[llength $macros] && ![llength $faults]}] "[llength $macros] macros, [llength $faults] faults [lindex $faults 0]"

# supply pins
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
record flow_supply_pins [expr {![llength $open_pins]}] "[llength $open_pins] supply pins off their net [lindex $open_pins 0]"
foreach net_name {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net_name} message]}]
    record flow_supply_grid $ok "$net_name [expr {$ok ? {connected} : $message}]"
}

# signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
record flow_unrouted [expr {![llength $unrouted]}] "[llength $unrouted] nets without wires [lindex $unrouted 0]"

# the router's own count
set count_file $build_dir/reports/8_route_drc_count.txt
if {[file exists $count_file]} {
    set channel [open $count_file]
    set violations [string trim [read $channel]]
    close $channel
    record flow_drc [expr {[string is integer -strict $violations] && $violations == 0}] "$violations router violations"
} else {
    record flow_drc 0 "no $count_file"
}

# slack on extracted wires, setup at the slow corner and hold at the fast one
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stage.spef
}
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
record flow_setup_slack [expr {$setup >= 0}] "[format %.1f $setup] ps at slow, tns [format %.1f [total_negative_slack -max -corner slow]] ps"
record flow_hold_slack [expr {$hold >= 0}] "[format %.1f $hold] ps at fast, tns [format %.1f [total_negative_slack -min -corner fast]] ps"

# slew on extracted wires, at register clock pins and against the libraries' limits
lassign [clock_slew_report $clock_slew_limit] worst pin over pins
record flow_clock_slew [expr {!$over}] "[format %.1f $worst] ps at $pin, $over of $pins register clock pins over $clock_slew_limit ps"
with_output_to_variable text {report_check_types -max_slew -violators}
set violators [regexp -all -line {VIOLATED} $text]
set first [lindex [regexp -inline -line {^\S+.*VIOLATED.*$} $text] 0]
record flow_max_slew [expr {!$violators}] "$violators pins over their slew limit [string trim $first]"

foreach sdc [lrange $constraint_files 1 end] {
    read_checked $sdc
}

# Open items in signoff/pending are keyed by the grade and the check (celle_ec_1500.flow_setup_slack),
# so that a row of one grade never passes a miss of the other.
if {![info exists ::env(GRADE)]} {
    error "flow check: GRADE is not set, so no row of signoff/pending can be matched"
}
set grade_prefix "$::env(GRADE)."
set pending {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    while {[gets $channel line] >= 0} {
        set key [lindex [split [string trim $line]] 0]
        if {[string first $grade_prefix $key] != 0} continue
        dict set pending [string range $key [string length $grade_prefix] end] 1
    }
    close $channel
}

set failed 0
set listed 0
set report [open $build_dir/reports/flow_check.rpt w]
foreach result $results {
    lassign $result key ok detail
    if {$ok} {
        set verdict pass
    } elseif {[dict exists $pending $key]} {
        set verdict pending
        incr listed
    } else {
        set verdict FAIL
        incr failed
    }
    set line [format "%-20s %-8s %s" $key $verdict $detail]
    puts $line
    puts $report $line
}
if {$failed} {
    set verdict "FAIL flow check: $failed failed, $listed pending"
} else {
    set verdict "PASS flow check: $listed pending"
}
puts $verdict
puts $report $verdict
close $report
exit [expr {$failed ? 1 : 0}]
