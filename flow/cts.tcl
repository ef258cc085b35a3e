source flow/settings.tcl
source flow/spares.tcl
load_stage 6_place
read_constraints

set_dont_use $dont_use_cells
set_dont_use $slvt_cells
unset_dont_use $hold_buffers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the net at the top of a buffer chain, at a port or a clock gate
proc clock_source_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# SRAM clock pins leave the net before the tree, so that the tree builder
# puts them on no macro tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set pin [$inst findITerm $sram_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock net"
    }
    lappend sram_clocks [list $pin [$net getName]]
    $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins set aside"

# one tree per clock, with gated and free branches of core_clk balanced together
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
estimate_parasitics -placement

# each SRAM hangs beside the register leaf nearest its clock pin, below its own source net
set leaves {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {!$registers} continue
    lappend leaves [list $net [[clock_source_net $net] getName] {*}[lrange [$driver getAvgXY] 1 2] [$driver getInst]]
}
set index 0
foreach entry $sram_clocks {
    lassign $entry pin source
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_source leaf_x leaf_y
        if {$leaf_source ne $source} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    # an SRAM alone behind its gate keeps the gate's own net
    if {$best eq ""} {
        set best [$block findNet $source]
        $pin connect $best
        puts "cts: [[$pin getInst] getName] on [$best getName]"
        continue
    }

    # An SRAM clock pin loads as much as fifty registers, so each gets a buffer of its own at the pin,
    # fed with the leaf buffer from the same net, which keeps it on the leaf's level of the tree.
    set parent [[[[driver_of $best] getInst] findITerm A] getNet]
    set box [[$pin getInst] getBBox]
    set step [expr {int(($macro_halo + 1.0) * $dbu)}]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 2 * $step : [$box xMax] + $step}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_sram_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts "cts: [[$pin getInst] getName] on [$net getName], beside [$best getName]"
    incr index
}
global_connect

# port delays now count from the mean register clock
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
source flow/port_registers.tcl

# gates raised in the tree
# A gate over several hundred registers has one or two buffer levels more below it than the gates
# that launch into its registers, and the tree builder makes up for them by hanging it higher. Its
# registers then come a few ps after the launching registers and share only the top of the tree
# with them, so the derates on the rest of both branches leave these hold paths narrow and hold
# repair pads most of them. Each such gate is fed from the nets above it, a level at a time, until
# its latest register is clocked no later than the earliest launching register at both corners.
set early_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $early_gate_pattern [plain_name $inst]]} {
        lappend early_gates $inst
    }
}
if {![llength $early_gates]} {
    error "no clock gate matches $early_gate_pattern"
}
foreach inst $early_gates {
    # registers behind the gate, through its buffers
    set captured {}
    set frontier [list [[$inst findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV)} $master]} {
                    lappend next [[$load findITerm Y] getNet]
                } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    dict set captured [plain_name $load] 1
                }
            }
        }
        set frontier $next
    }
    set data_pins [get_pins [lmap name [dict keys $captured] {string cat $name /D}]]
    set launch_pins {}
    foreach pin [get_fanin -to $data_pins -startpoints_only -flat] {
        set name [get_full_name $pin]
        set owner [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[string match */CLK $name] && ![dict exists $captured $owner]} {
            lappend launch_pins $pin
        }
    }
    if {![llength $launch_pins]} {
        puts "cts: [plain_name $inst] has no launching registers"
        continue
    }

    set clock_pin [$inst findITerm CLK]
    set gate_pin [get_pins [plain_name $inst]/CLK]
    set need {}
    set gain {}
    foreach corner {slow fast} {
        set latest [tcl::mathfunc::max {*}[lmap name [dict keys $captured] {clock_arrival [get_pins $name/CLK] $corner}]]
        set earliest [tcl::mathfunc::min {*}[lmap pin $launch_pins {clock_arrival $pin $corner}]]
        dict set need $corner [expr {$latest - $earliest}]
        dict set gain $corner 0.0
    }
    set net [$clock_pin getNet]
    set levels 0
    while {[dict get $need slow] > [dict get $gain slow] || [dict get $need fast] > [dict get $gain fast]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set buffer_pin [get_pins [plain_name [$driver getInst]]/A]
        foreach corner {slow fast} {
            dict set gain $corner [expr {[clock_arrival $gate_pin $corner] - [clock_arrival $buffer_pin $corner]}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        incr levels
    }
    if {$levels} {
        set old [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net

        # a tree buffer left without loads goes
        while {[llength [$old getITerms]] == 1 && [driver_of $old] ne ""} {
            set buffer [[driver_of $old] getInst]
            set upper [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            set old $upper
        }
    }
    puts [format "cts: %s, %d registers up to %.1f and %.1f ps after the earliest of %d launching registers at slow and fast, raised %d buffer level%s" \
        [plain_name $inst] [dict size $captured] [dict get $need slow] [dict get $need fast] [llength $launch_pins] $levels \
        [expr {$levels == 1 ? "" : "s"}]]
}
estimate_parasitics -placement

# the chains again, in the order of the clock leaves, so that most links join flops of one leaf and
# need no hold buffer. The heads are port registers of scan_in, so they are
# settled before the port-register step below.
source flow/scan_stitch.tcl
stitch_chains 1
estimate_parasitics -placement

# Port registers that the tree clocks far from the mean of their clock move to a nearby leaf of the
# same source whose arrival lies nearer that mean, because the tree builder balances all registers
# and leaves a few of them at the far edges outside the port skew window.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain_name $inst] $inst
}
set leaf_arrivals {}
set leaf_loads {}
foreach leaf $leaves {
    set net [lindex $leaf 0]
    set buffer [lindex $leaf 4]
    dict set leaf_arrivals [$net getName] [clock_arrival [get_pins [$buffer getName]/Y] slow]
    dict set leaf_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
}
# arrival of each port register at the slow corner, their mean, and the farthest from it
proc port_arrivals {registers} {
    set arrivals {}
    dict for {register pin} $registers {
        dict set arrivals $register [clock_arrival $pin slow]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set farthest [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
    list $arrivals $mean $farthest
}
dict for {clock registers} [port_register_groups $port_patterns] {
    lassign [port_arrivals $registers] arrivals mean spread_before
    set moves {}
    dict for {register arrival} $arrivals {
        if {abs($arrival - $mean) <= $clock_port_window} continue
        set clock_pin [[dict get $instances $register] findITerm CLK]
        set current [$clock_pin getNet]
        if {![dict exists $leaf_arrivals [$current getName]]} continue
        set offset [expr {$arrival - [dict get $leaf_arrivals [$current getName]]}]
        set source [[clock_source_net $current] getName]
        lassign [lrange [$clock_pin getAvgXY] 1 2] x y
        set best $current
        set best_error [expr {abs($arrival - $mean)}]
        # a leaf takes moved registers only up to its limit, which keeps the edges at its registers sharp
        foreach leaf $leaves {
            lassign $leaf net leaf_source leaf_x leaf_y
            if {$leaf_source ne $source || abs($leaf_x - $x) + abs($leaf_y - $y) > $clock_port_reach * $dbu} continue
            if {$net ne $current && [dict get $leaf_loads [$net getName]] >= $clock_leaf_limit} continue
            set error [expr {abs([dict get $leaf_arrivals [$net getName]] + $offset - $mean)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne $current} {
            $clock_pin disconnect
            $clock_pin connect $best
            dict incr leaf_loads [$current getName] -1
            dict incr leaf_loads [$best getName]
            lappend moves $clock_pin $current
        }
    }
    estimate_parasitics -placement
    lassign [port_arrivals $registers] arrivals mean_after spread_after
    puts "cts: $clock, [dict size $registers] port registers, [expr {[llength $moves] / 2}] moved, farthest from the mean at slow [format %.1f $spread_before] ps before and [format %.1f $spread_after] ps after"

    # the moves load their new leaves and shift the mean, so they stay only if the spread narrowed
    if {$spread_after > $spread_before} {
        foreach {clock_pin net} $moves {
            $clock_pin disconnect
            $clock_pin connect $net
        }
        estimate_parasitics -placement
        puts "cts: $clock, moves taken back"
    }
}

report_clock_skew -corner slow
report_clock_skew -corner fast
lassign [clock_slew_report $clock_slew_limit] worst pin over pins
puts "cts: clock slew at slow [format %.1f $worst] ps at $pin, $over of $pins register clock pins over $clock_slew_limit ps"

# setup repair with SLVT, then hold at the fast corner
# the SLVT release must not free the sizes and cells that are barred in every flavor
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
unset_dont_use $hold_buffers
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $cts_hold_margin

# hold cells can be left driving long wires into the SRAM pins, so slew is mended after them, and
# hold again where the mending took delay away
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# setup at the slow corner and hold at the fast one
estimate_parasitics -placement
set report $build_dir/reports/7_cts.rpt
report_clock_skew -corner slow > $report
report_clock_skew -corner fast >> $report
report_clock_latency -corner slow >> $report
report_clock_latency -corner fast >> $report
report_checks -path_delay max -corner slow -group_path_count 5 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
set wns [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts "cts: setup at slow, wns [format %.1f $wns] ps, tns [format %.1f $tns] ps; hold at fast [format %.1f $hold] ps"
report_design_area
puts "cts: instances [llength [get_cells *]]"

check_spares cts
save_stage 7_cts
