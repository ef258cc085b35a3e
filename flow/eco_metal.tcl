source flow/settings.tcl
set eco_dir $::env(ECO_BUILD)
set eco_edits $::env(ECO_EDITS)
set eco_parasitics $::env(ECO_PARASITICS)
set eco_prefix $::env(ECO_PREFIX)
set eco_start $::env(ECO_START)
set start_def [file rootname $eco_start].def

# the start must be the layout whose masks exist
set expected {}
set channel [open $::env(ECO_START_SUMS)]
while {[gets $channel line] >= 0} {
    if {[lindex $line 1] eq [file tail $start_def]} {
        set expected [lindex $line 0]
    }
}
close $channel
set actual [lindex [exec sha256sum $start_def] 0]
if {$expected eq "" || $actual ne $expected} {
    error "eco: the start $start_def has SHA-256 $actual, not the released layout's '$expected'"
}
puts "eco: start $start_def, SHA-256 $actual"

set build_dir [file dirname $eco_start]
load_stage [file rootname [file tail $eco_start]]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
foreach {corner tag} {slow SS fast FF} {
    read_spef -corner $corner $eco_parasitics/$tag.spef
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
puts "eco: start instances [dict size $start_cells]"

# Delay that a spare path adds at SS, from the plan's reach table (section Spare cells): two LVT gates
# with a wire of the given length into them and one out of them, in um and ps.
set reach_both {0 27.9 10 53.3 20 78.7 30 105.5 40 132.1 50 159.0 60 186.1 80 241.0}
proc reach_cost {in out} {
    global reach_both
    set length [expr {($in + $out) / 2.0}]
    foreach {near near_cost far far_cost} [lrange $reach_both 0 end] {
        break
    }
    set previous {}
    foreach {distance cost} $reach_both {
        if {$previous ne "" && $length <= $distance} {
            lassign $previous low low_cost
            return [expr {$low_cost + ($cost - $low_cost) * ($length - $low) / ($distance - $low)}]
        }
        set previous [list $distance $cost]
    }
    lassign [lrange $reach_both end-3 end] low low_cost high high_cost
    return [expr {$high_cost + ($high_cost - $low_cost) * ($length - $high) / ($high - $low)}]
}

# the edits: gates and registers by kind, and the pins that move to them
set gates [dict create]
set registers [dict create]
set moves {}
proc eco_spare_gate {id kind args} {
    dict set ::gates $id [list $kind $args]
}
proc eco_spare_register {name source} {
    dict set ::registers $name $source
}
proc eco_move_pin {inst pin source} {
    lappend ::moves [list $inst $pin $source]
}
proc eco_cell {args} {
    error "eco: the edits add a cell ($args), which a metal-only ECO never does"
}
proc eco_remove {args} {
    error "eco: the edits remove a cell ($args), which a metal-only ECO never does"
}
source $eco_edits
puts "eco: edits [dict size $gates] gates, [dict size $registers] registers, [llength $moves] pins moved"

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc tie_driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# free spares: every input on a tie net and every output open
set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_pattern $name] || ![regexp {^(.*)_([a-z0-9]+)_[0-9]+$} $name -> group kind]} continue
    if {$kind in {tielo tiehi}} continue
    set open 1
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                set open 0
            }
        } elseif {[[$term getMTerm] getName] ne "CLK" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![tie_driven $net]} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free $kind $name
    }
}
foreach kind [lsort [dict keys $free]] {
    puts "eco: free $kind [llength [dict get $free $kind]]"
}

# A spare's place decides its wires, so each is the free one of its kind nearest to the mean of the
# points that it connects: the drivers of routed nets that it reads, the cells whose pins move to it,
# and the spares already chosen next to it. Registers are chosen first.
proc node_inputs {node} {
    if {[string match gate:* $node]} {
        set inputs {}
        foreach {pin source} [lindex [dict get $::gates [string range $node 5 end]] 1] {
            lappend inputs $source
        }
        return $inputs
    }
    return [list [dict get $::registers [string range $node 9 end]]]
}

proc node_loads {node} {
    set loads {}
    foreach id [dict keys $::gates] {
        if {$node in [node_inputs gate:$id]} {
            lappend loads gate:$id
        }
    }
    foreach name [dict keys $::registers] {
        if {$node in [node_inputs register:$name]} {
            lappend loads register:$name
        }
    }
    foreach move $::moves {
        if {[lindex $move 2] eq $node} {
            lappend loads pin:[lindex $move 0]
        }
    }
    return $loads
}

proc driver_point {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [center [$term getInst]]
        }
    }
    error "eco: net $net_name has no driving cell"
}

proc point_of {node} {
    if {[string match net:* $node]} {
        return [driver_point [string range $node 4 end]]
    }
    if {[string match pin:* $node]} {
        return [center [find_inst [string range $node 4 end]]]
    }
    if {[info exists ::chosen($node)]} {
        return [center [find_inst $::chosen($node)]]
    }
    if {[info exists ::guess($node)]} {
        return $::guess($node)
    }
    return {}
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc neighbour_point {node} {
    set points {}
    foreach other [concat [node_inputs $node] [node_loads $node]] {
        set point [point_of $other]
        if {$point ne ""} {
            lappend points $point
        }
    }
    if {$points eq ""} {
        return {}
    }
    mean_point $points
}

proc take_nearest {kind point} {
    global free
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
        error "eco: no free spare $kind is left"
    }
    set best {}
    foreach name [dict get $free $kind] {
        set length [distance [center [find_inst $name]] $point]
        if {$best eq "" || $length < [lindex $best 1]} {
            set best [list $name $length]
        }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] [lindex $best 0]]
    return [lindex $best 0]
}

set nodes {}
foreach name [dict keys $registers] {
    lappend nodes register:$name
}
foreach id [dict keys $gates] {
    lappend nodes gate:$id
}
for {set round 0} {$round < 4} {incr round} {
    foreach node $nodes {
        set point [neighbour_point $node]
        if {$point ne ""} {
            set guess($node) $point
        }
    }
}

# The node with the most loads already in place goes next, then the one with the most inputs in
# place, at the mean of its neighbours in place, so that the trees grow back from the moved pins.
proc placed {others} {
    set points {}
    foreach other $others {
        if {[string match net:* $other] || [string match pin:* $other] || [info exists ::chosen($other)]} {
            lappend points [point_of $other]
        }
    }
    return $points
}
proc placed_neighbours {node} {
    placed [concat [node_inputs $node] [node_loads $node]]
}
set waiting $nodes
while {[llength $waiting]} {
    set next {}
    foreach node $waiting {
        set count [expr {100 * [llength [placed [node_loads $node]]] + [llength [placed [node_inputs $node]]]}]
        if {$next eq "" || $count > [lindex $next 1]} {
            set next [list $node $count]
        }
    }
    set node [lindex $next 0]
    set waiting [lsearch -all -inline -not -exact $waiting $node]
    set points [placed_neighbours $node]
    if {[llength $points] == 0} {
        if {![info exists guess($node)]} {
            error "eco: $node connects to nothing placed"
        }
        set points [list $guess($node)]
    }
    if {[string match register:* $node]} {
        set kind dffhqn
    } else {
        set kind [lindex [dict get $gates [string range $node 5 end]] 0]
    }
    set chosen($node) [take_nearest $kind [mean_point $points]]
}

# Each path through the spares, from a routed driver or a spare register to a moved pin or a spare
# register's D, costs the reach table's delay at its wire length. A path with more or fewer than the
# table's two gates adds or saves one gate delay each.
set gate_delay 14.0
proc paths_into {node} {
    if {[string match net:* $node] || [string match register:* $node]} {
        return [list [list $node]]
    }
    set paths {}
    foreach input [node_inputs $node] {
        foreach path [paths_into $input] {
            lappend paths [concat $path [list $node]]
        }
    }
    return $paths
}

proc path_cost {path sink_point} {
    global gate_delay
    set length 0.0
    set previous [point_of [lindex $path 0]]
    set gates_on_path 0
    foreach node [lrange $path 1 end] {
        set point [point_of $node]
        set length [expr {$length + [distance $previous $point]}]
        set previous $point
        incr gates_on_path
    }
    set length [expr {$length + [distance $previous $sink_point]}]
    expr {[reach_cost [expr {$length / 2.0}] [expr {$length / 2.0}]] + ($gates_on_path - 2) * $gate_delay}
}

proc pin_slack {pin_name corner} {
    set pin [get_pins $pin_name]
    set paths [find_timing_paths -through $pin -path_delay max -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    expr {[get_property [lindex $paths 0] slack] }
}

proc endpoint_slack {pin_name corner} {
    set paths [find_timing_paths -to [get_pins $pin_name] -path_delay max -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return {}
    }
    expr {[get_property [lindex $paths 0] slack] }
}

set judged {}
set misses 0
foreach move $moves {
    lassign $move inst pin source
    set slack [pin_slack $inst/$pin slow]
    set through [find_timing_paths -through [get_pins $inst/$pin] -path_delay max -corner slow]
    set endpoint [get_full_name [get_property [lindex $through 0] endpoint]]
    set line [format "eco: moved pin %s/%s ends at %s, whose slack at start is %.1f ps" $inst $pin $endpoint \
        [endpoint_slack $endpoint slow]]
    puts $line
    lappend judged $line
    set sink [center [find_inst $inst]]
    set worst_cost 0.0
    set worst_path {}
    foreach path [paths_into $source] {
        set cost [path_cost $path $sink]
        if {$cost > $worst_cost} {
            set worst_cost $cost
            set worst_path $path
        }
    }
    set line [format "eco: moved pin %s/%s, slack through it at start %.1f ps, spare path cost %.1f ps (%s)" \
        $inst $pin $slack $worst_cost [join $worst_path " > "]]
    puts $line
    lappend judged $line
    if {$slack eq "" || $worst_cost > $slack} {
        incr misses
    }
}
set period [get_property [get_clocks core_clk] period]
# a new register's D has the period after its own clock arrival, less the setup uncertainty of
# core_clk and an allowance for the register's setup time
set setup_allowance 40.0
dict for {name source} $registers {
    set sink [center [find_inst $chosen(register:$name)]]
    set clock_pin [get_pins $chosen(register:$name)/CLK]
    set register_budget [expr {$period + max([get_property $clock_pin arrival_max_rise], 0.0) - 22.0 - $setup_allowance}]
    foreach path [paths_into $source] {
        set first [lindex $path 0]
        set arrival 0.0
        if {[string match net:* $first]} {
            set drivers [get_pins -of_objects [get_nets [string range $first 4 end]] -filter "direction == output"]
        } else {
            set drivers [get_pins $chosen($first)/QN]
        }
        foreach pin $drivers {
            foreach edge {arrival_max_rise arrival_max_fall} {
                set value [get_property $pin $edge]
                if {[string is double -strict $value]} {
                    set arrival [expr {max($arrival, $value)}]
                }
            }
        }
        set cost [path_cost $path $sink]
        set line [format "eco: spare register %s (%s), path %s arrives at %.1f ps plus %.1f ps against %.1f ps" \
            $name $chosen(register:$name) [join $path " > "] $arrival $cost $register_budget]
        puts $line
        lappend judged $line
        if {$arrival + $cost > $register_budget} {
            incr misses
        }
    }
}
# Whatever the slack, every spare must lie within the plan's reach of the cells whose pins move to
# its tree, since the plan places two groups within that reach of every control register and no more.
proc served_points {node {visited {}}} {
    set points {}
    foreach load [node_loads $node] {
        if {[string match pin:* $load]} {
            lappend points [point_of $load]
        } elseif {$load ni $visited} {
            lappend visited $load
            lappend points {*}[served_points $load [concat $visited [list $node]]]
        }
    }
    return $points
}
foreach node $nodes {
    set far 0.0
    foreach point [served_points $node] {
        set far [expr {max($far, [distance [point_of $node] $point])}]
    }
    puts [format "eco: %s on %s at %s, %.1f um from the moved pins that it serves" $node $chosen($node) [point_of $node] $far]
    if {$far > $spare_reach} {
        puts [format "eco: %s on %s lies %.1f um from a moved pin that it serves, beyond the reach of %.1f um" \
            $node $chosen($node) $far $spare_reach]
        incr misses
    }
}
if {$misses} {
    error "eco: $misses spare paths or places miss their slack or the reach: no free spare of the needed kind lies close enough"
}

# the timing of the ECO's paths at the start, for the report
proc path_pins {} {
    global moves
    set pins {}
    foreach move $moves {
        lappend pins [lindex $move 0]/[lindex $move 1]
    }
    return $pins
}
proc slack_of {paths} {
    if {[llength $paths] == 0} {
        return "none"
    }
    format "%.1f ps" [get_property [lindex $paths 0] slack]
}
proc timing_lines {stage} {
    set lines {}
    foreach pin [path_pins] {
        set through [get_pins $pin]
        lappend lines [format "eco: %s, through %s setup at slow %s, hold at slow %s, hold at fast %s" $stage $pin \
            [slack_of [find_timing_paths -through $through -path_delay max -corner slow]] \
            [slack_of [find_timing_paths -through $through -path_delay min -corner slow]] \
            [slack_of [find_timing_paths -through $through -path_delay min -corner fast]]]
    }
    foreach name [dict keys $::registers] {
        set pin $::chosen(register:$name)/D
        if {[llength [get_pins $pin]] == 0} continue
        set into [get_pins $pin]
        lappend lines [format "eco: %s, into %s setup at slow %s, hold at slow %s, hold at fast %s" $stage $pin \
            [slack_of [find_timing_paths -to $into -path_delay max -corner slow]] \
            [slack_of [find_timing_paths -to $into -path_delay min -corner slow]] \
            [slack_of [find_timing_paths -to $into -path_delay min -corner fast]]]
    }
    lappend lines [format "eco: %s, design setup at slow wns %.1f ps, hold at slow %.1f ps, hold at fast %.1f ps" $stage \
        [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
    return $lines
}
set start_timing [timing_lines "start on $eco_parasitics"]
puts [join $start_timing \n]

# only the spares used, and their tie nets, lose dont-touch
foreach node $nodes {
    set spare [find_inst $chosen($node)]
    $spare setDoNotTouch 0
    regexp {^(.*)_[a-z0-9]+_[0-9]+$} [$spare getName] -> group
    foreach tie {tielo tiehi} {
        set tie_net [[[find_inst ${group}_${tie}_0] findITerm [expr {$tie eq "tielo" ? "L" : "H"}]] getNet]
        if {$tie_net ne "NULL"} {
            $tie_net setDoNotTouch 0
        }
    }
}

# the edits, on spare pins alone
set touched [dict create]
set new_nets [dict create]
set used {}
proc net_of {source} {
    if {[string match net:* $source]} {
        set net [[ord::get_db_block] findNet [string range $source 4 end]]
        if {$net eq "NULL"} {
            error "eco: no net [string range $source 4 end]"
        }
        return $net
    }
    return [dict get $::new_nets $source]
}
proc rewire {inst_name pin net} {
    global touched
    set term [[find_inst $inst_name] findITerm $pin]
    if {$term eq "NULL"} {
        error "eco: no pin $pin on $inst_name"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $term disconnect
    }
    $term connect $net
    dict set touched [$net getName] 1
}

foreach node $nodes {
    set spare [find_inst $chosen($node)]
    set output [expr {[string match register:* $node] ? "QN" : "Y"}]
    set net [odb::dbNet_create $block ${eco_prefix}_[string map {: _} $node]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${eco_prefix}_$chosen($node)]
    }
    $net setSigType SIGNAL
    dict set new_nets $node $net
    rewire $chosen($node) $output $net
    lappend used [list $node $chosen($node)]
}
foreach node $nodes {
    if {[string match register:* $node]} {
        rewire $chosen($node) D [net_of [dict get $registers [string range $node 9 end]]]
    } else {
        foreach {pin source} [lindex [dict get $gates [string range $node 5 end]] 1] {
            rewire $chosen($node) $pin [net_of $source]
        }
    }
}
foreach move $moves {
    lassign $move inst pin source
    rewire $inst $pin [net_of $source]
}

# every changed net keeps exactly one driver, and no cell changes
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
proc cell_changes {} {
    set changes {}
    set seen 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        incr seen
        if {![dict exists $::start_cells $name]} {
            lappend changes "added $name"
            continue
        }
        lassign [dict get $::start_cells $name] master location orient status
        if {[[$inst getMaster] getName] ne $master} {
            lappend changes "resized $name"
        } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
            lappend changes "moved $name"
        }
    }
    if {$seen != [dict size $::start_cells]} {
        lappend changes "[expr {[dict size $::start_cells] - $seen}] removed"
    }
    return $changes
}
set changes [cell_changes]
if {[llength $changes]} {
    error "eco: the edits change cells, which a metal-only ECO never does: [lrange $changes 0 4]"
}
puts "eco: nets whose pins changed [dict size $touched]"

# the spares used, with the net of each pin, for the spare check and the record
set channel [open $eco_dir/eco_spares_used.txt w]
puts $channel "# spare group kind role x y, the net of each signal pin, and the distance to its loads, written by flow/eco_metal.tcl"
foreach pair $used {
    lassign $pair node name
    lassign [center [find_inst $name]] x y
    regexp {^(.*)_([a-z0-9]+)_[0-9]+$} $name -> group kind
    set pins {}
    foreach term [[find_inst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend pins [[$term getMTerm] getName]=[$net getName]
        }
    }
    set far 0.0
    foreach load [node_loads $node] {
        set far [expr {max($far, [distance [point_of $node] [point_of $load]])}]
    }
    puts $channel [format "%s %s %s %s %.2f %.2f %s distance=%.1f" $name $group $kind $node $x $y [join $pins " "] $far]
}
foreach move $moves {
    lassign $move inst pin source
    puts $channel "move $inst $pin [[[[find_inst $inst] findITerm $pin] getNet] getName]"
}
close $channel

# The changed nets are routed again, global route and then detailed route, with every other wire
# loaded as it stands. The router may move a neighbour's wire to make room.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco_congestion.rpt
estimate_parasitics -global_routing
set routed_timing [timing_lines "global route"]
puts [join $routed_timing \n]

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
set channel [open $eco_dir/reports/8_route_drc_count.txt w]
puts $channel $violations
close $channel
puts "eco: drc violations $violations"
puts "eco: antenna violations [check_antennas -report_file $eco_dir/reports/eco_antenna.rpt]"

set changes [cell_changes]
if {[llength $changes]} {
    error "eco: routing changed cells: [lrange $changes 0 4]"
}
check_placement -verbose
set build_dir $eco_dir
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
set final_timing [timing_lines "final"]
puts [join $final_timing \n]
set channel [open $eco_dir/reports/eco_timing.rpt w]
puts $channel [join [concat $judged $start_timing $routed_timing $final_timing] \n]
close $channel

# the register of the new netlist that each spare register stands for, which the project's equivalence
# check pairs them by
set channel [open $eco_dir/eco_registers.txt w]
puts $channel "# spare register, the new netlist's register, written by flow/eco_metal.tcl"
foreach name [dict keys $registers] {
    puts $channel "$chosen(register:$name) $name"
}
close $channel
