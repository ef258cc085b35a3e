source flow/settings.tcl
set eco_dir $::env(ECO_BUILD)
set eco_edits $::env(ECO_EDITS)
set eco_parasitics $::env(ECO_PARASITICS)
set eco_prefix $::env(ECO_PREFIX)

set build_dir [file dirname $::env(ECO_START)]
load_stage [file rootname [file tail $::env(ECO_START)]]
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_wire_rc -clock -layer M5

# the start, timed on the parasitics of the released layout: sign-off's, or in CI the flow's own
foreach {corner tag} {slow SS fast FF} {
    read_spef -corner $corner $eco_parasitics/$tag.spef
}
proc timing_line {stage} {
    format "eco: %s, setup at slow wns %.1f ps, tns %.1f ps; hold at fast %.1f ps, tns %.1f ps" $stage \
        [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
        [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]
}
puts [timing_line "start on $eco_parasitics"]

set block [ord::get_db_block]
set start_status [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
puts "eco: start instances [dict size $start_status]"

global_route -start_incremental

# the edits, with every net whose pins change
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_term {inst_name pin} {
    set inst [find_inst $inst_name]
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: no pin $pin on $inst_name"
    }
    return $term
}

set new_cells {}
set touched [dict create]

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {master_name name} {
    global new_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    lappend new_cells [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc eco_connect {inst_name pin net_name} {
    global touched
    set term [find_term $inst_name $pin]
    if {$net_name in {1'b0 1'b1}} {
        error "eco: constant input on $inst_name/$pin, which needs a tie cell"
    }
    set net [find_net $net_name]
    $term connect $net
    dict set touched [$net getName] 1
}

proc eco_disconnect {inst_name pin} {
    global touched
    set term [find_term $inst_name $pin]
    set net [$term getNet]
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
    $term disconnect
}

set removed_cells {}
proc eco_remove {inst_name} {
    global touched removed_cells
    set inst [find_inst $inst_name]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

source $eco_edits
global_connect

# nets left with no pins go too
set dropped_nets 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped_nets
    }
}
puts "eco: cells added [llength $new_cells], removed [llength $removed_cells], nets with other pins [dict size $touched], nets dropped $dropped_nets"

# every changed net keeps exactly one driver
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "eco: net $name has $drivers drivers after the edits"
    }
}

# Each new cell starts at the mean of the cells that it connects to, new ones by their last
# place, so that a chain of new cells settles between its ends.
proc cell_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed_new [dict create]
foreach inst $new_cells {
    dict set placed_new [$inst getName] 0
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $placed_new [$neighbour getName]] && ![dict get $placed_new [$neighbour getName]]} continue
                lassign [cell_center $neighbour] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed_new [$inst getName] 1
        }
    }
}
foreach inst $new_cells {
    if {![dict get $placed_new [$inst getName]]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
}

# Fillers are taken out only in a window of a new cell's width twice over on each side, on its row
# and the rows next to it, because every other start cell keeps its place. With a window on its row
# alone, 23 cells found room only up to 29 um away. The rows are refilled once the routes stand.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set windows [dict create]
foreach inst $new_cells {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $row_height)}]
    foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        dict lappend windows $near [list [expr {[$box xMin] - 2 * $width}] [expr {[$box xMax] + 2 * $width}]]
    }
}
set fillers_removed {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set filler 0
    foreach pattern $filler_cells {
        if {[string match $pattern $master_name]} {
            set filler 1
        }
    }
    if {!$filler} continue
    set box [$inst getBBox]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $row_height)}]
    if {![dict exists $windows $row]} continue
    foreach window [dict get $windows $row] {
        lassign $window low high
        if {[$box xMax] > $low && [$box xMin] < $high} {
            lappend fillers_removed [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "eco: fillers taken out [llength $fillers_removed]"

# only the new cells move in legalisation
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement -verbose


set channel [open $eco_dir/reports/eco_cells.rpt w]
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $channel [format "added %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
foreach pair $removed_cells {
    puts $channel "removed [join $pair { }]"
}
foreach name $fillers_removed {
    puts $channel "filler removed $name"
}
close $channel

set build_dir $eco_dir
save_stage 8_eco_place

# the changed nets are routed again, and the router loads every other wire as it stands
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: nets routed again $rerouted"
set congestion $eco_dir/reports/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
puts [timing_line "global route"]

# Repair may size and buffer the new cells and the nets that they touch, and nothing else, so that
# start cells keep their masters and places. SLVT is free only here, as in the flow's setup repair.
proc hold_start_cells {hold} {
    global block start_status touched
    foreach inst [$block getInsts] {
        if {[dict exists $start_status [$inst getName]]} {
            $inst setDoNotTouch $hold
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch $hold
        }
    }
}
global_route -start_incremental
hold_start_cells 1
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin
hold_start_cells 0
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
puts [timing_line "global route after repair"]

# no start cell may have moved or turned
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name] && [dict get $start_place $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
puts "eco: start cells moved [llength $moved] [lrange $moved 0 4]"
if {[llength $moved]} {
    error "eco: start cells moved"
}

set drc_report $eco_dir/reports/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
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
# the flow check reads the router's count under the route stage's name
set channel [open $eco_dir/reports/8_route_drc_count.txt w]
puts $channel $violations
close $channel
puts "eco: drc violations $violations"
puts "eco: antenna violations [check_antennas -report_file $eco_dir/reports/eco_antenna.rpt]"

filler_placement -prefix ${eco_prefix}_FILLER_ $filler_cells
global_connect
check_placement -verbose
save_stage 9_final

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
write_verilog -remove_cells $filler_masters $eco_dir/9_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/9_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/9_final.spef
}
set report $eco_dir/reports/9_final.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
puts [timing_line "final"]
puts "eco: instances [llength [get_cells *]], fillers [llength [get_cells -filter "ref_name =~ FILLER*"]]"
