# Each chain takes one vertical strip of flops of one clock and climbs the west half of the strip and
# back down the east half, so both ends lie near the south pins. Once the tree stands, the chains are
# stitched again in the order of their clock leaves.

source flow/port_registers.tcl

proc output_net {inst pin} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# the clock net that feeds the buffer or gate driving a leaf net
proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return $net
}

# members of one chain, {x y inst} each, in a climb up the west half and back down the east half.
# With leaf arrivals, the flops of each clock leaf net stay together, and so do the leaves of each parent
# net. Within each band of scan_band_height the families, and the leaves within a family, go from the
# latest clock to the earliest, so that a link between two leaves launches no earlier than it captures.
proc chain_order {members {arrivals {}}} {
    global scan_band_height
    set half [expr {[llength $members] / 2}]
    if {![dict size $arrivals]} {
        set members [lsort -integer -index 0 $members]
        return [concat [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]] \
                       [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
    }
    # flops by clock leaf net, and leaves by the net that feeds their buffer or gate
    set leaf_flops {}
    set families {}
    foreach member $members {
        set leaf [[[lindex $member 2] findITerm CLK] getNet]
        if {![dict exists $leaf_flops [$leaf getName]]} {
            dict lappend families [[clock_parent $leaf] getName] [$leaf getName]
        }
        dict lappend leaf_flops [$leaf getName] $member
    }

    # families by centre, split into a west and an east half of equal flop count
    set items {}
    dict for {parent leaves} $families {
        set sx 0
        set sy 0
        set count 0
        set latest {}
        foreach leaf $leaves {
            foreach flop [dict get $leaf_flops $leaf] {
                incr sx [lindex $flop 0]
                incr sy [lindex $flop 1]
                incr count
            }
            lappend latest [dict get $arrivals $leaf]
        }
        lappend items [list [expr {$sx / $count}] [expr {$sy / $count}] $leaves [tcl::mathfunc::max {*}$latest] $count]
    }
    set west {}
    set east {}
    set count 0
    foreach item [lsort -integer -index 0 $items] {
        if {$count < $half} {
            lappend west $item
        } else {
            lappend east $item
        }
        incr count [lindex $item 4]
    }

    set band [expr {int($scan_band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set order {}
    foreach {side direction} [list $west -increasing $east -decreasing] {
        set bands {}
        foreach item $side {
            dict lappend bands [expr {[lindex $item 1] / $band}] $item
        }
        foreach key [lsort -integer $direction [dict keys $bands]] {
            foreach item [lsort -real -decreasing -index 3 [dict get $bands $key]] {
                set ranked [lmap leaf [lindex $item 2] { list [dict get $arrivals $leaf] $leaf }]
                foreach leaf [lsort -real -decreasing -index 0 $ranked] {
                    lappend order {*}[lsort -integer $direction -index 1 [dict get $leaf_flops [lindex $leaf 1]]]
                }
            }
        }
    }
    return $order
}

# a flop whose clock passes a clock gate
proc behind_gate {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|HB|CKINV|INV)} $master]} {
            return 0
        }
        set iterm [$inst findITerm A]
    }
    return 0
}

# The tail of a chain drives scan_out in shift mode alone, so it takes the flop nearest the mean clock of
# all the domain's flops at both corners from among the scan_end_choice nearest the end of the chain.
proc settle_tail {members corners means} {
    global scan_end_choice
    set members [lreverse $members]
    set best 0
    set best_error ""
    for {set index 0} {$index < min($scan_end_choice, [llength $members])} {incr index} {
        set leaf [[[[lindex $members $index 2] findITerm CLK] getNet] getName]
        set error [tcl::mathfunc::max {*}[lmap times $corners mean $means { expr {abs([dict get $times $leaf] - $mean)} }]]
        if {$best_error eq "" || $error < $best_error} {
            set best $index
            set best_error $error
        }
    }
    lreverse [linsert [lreplace $members $best $best] 0 [lindex $members $best]]
}

# The head of a chain is the port register of its scan_in, held to the port skew window around the mean
# clock of the functional port registers. Most strips hold only gated flops, whose branches may reach far
# from that mean, so each head is taken from all the domain's flops that are neither gated, SRAM read
# registers, synchronizer first stages nor tails: the one nearest the mean at both corners among the
# scan_end_choice nearest the chain's start.
# It leaves its own chain for the one that it heads.
proc settle_heads {chains first last domain corners means} {
    global scan_end_choice scan_head_exclude sync_pattern
    set tails {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        dict set tails [lindex $chains $chain end 2] 1
    }
    set eligible {}
    foreach flop $domain {
        set inst [lindex $flop 2]
        if {[dict exists $tails $inst] || [behind_gate $inst] || [string match $sync_pattern [$inst getName]]
            || [string match $scan_head_exclude [plain_name $inst]]} continue
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set error [tcl::mathfunc::max {*}[lmap times $corners mean $means { expr {abs([dict get $times $leaf] - $mean)} }]]
        lappend eligible [list {*}$flop $error]
    }
    set taken {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lassign [lindex $chains $chain 0] x y
        set near {}
        foreach flop $eligible {
            if {[dict exists $taken [lindex $flop 2]]} continue
            lappend near [list {*}$flop [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]]
        }
        if {![llength $near]} {
            error "no flop is left to head chain $chain"
        }
        set best ""
        foreach flop [lrange [lsort -integer -index 4 $near] 0 [expr {$scan_end_choice - 1}]] {
            if {$best eq "" || [lindex $flop 3] < [lindex $best 3]} {
                set best $flop
            }
        }
        set head [lindex $best 2]
        dict set taken $head 1
        for {set other $first} {$other <= $last} {incr other} {
            set members [lindex $chains $other]
            set index [lsearch -exact -index 2 $members $head]
            if {$index >= 0} {
                lset chains $other [lreplace $members $index $index]
            }
        }
        lset chains $chain [linsert [lindex $chains $chain] 0 [lrange $best 0 2]]
    }
    return $chains
}

# the net that a chain starts from: the scan_in port's net, or the output of its port buffer
proc chain_head_net {chain} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
        return $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# buffers left driving nothing, after the old links are taken off, go with their nets
proc remove_dead_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[llength [$net getBTerms]]} continue
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads || $driver eq ""} continue
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} {
                lappend next $input
            }
        }
        set nets $next
    }
    return $removed
}

# spare registers stay out of every chain, whatever their master
proc chain_flop {inst} {
    global spare_pattern
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_pattern [$inst getName]]}
}

proc stitch_chains {by_leaf} {
    global scan_chains sync_pattern scan_out_gate
    set block [ord::get_db_block]
    set core_flops {}
    set smp_flops {}
    foreach inst [$block getInsts] {
        if {![chain_flop $inst]} continue
        set port [clock_port [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        switch $port {
            core_clk { lappend core_flops [list $x $y $inst] }
            smp_clk { lappend smp_flops [list $x $y $inst] }
            default { error "scan flop [$inst getName] has no clock port ($port)" }
        }
    }

    # clock arrival of each leaf net at the fast corner, where hold is closest, and at the slow one
    set arrivals {}
    set slow_arrivals {}
    if {$by_leaf} {
        foreach flop [concat $core_flops $smp_flops] {
            set net [[[lindex $flop 2] findITerm CLK] getNet]
            if {[dict exists $arrivals [$net getName]]} continue
            set pin [get_pins "[plain_name [lindex $flop 2]]/CLK"]
            foreach corner {fast slow} name {arrivals slow_arrivals} {
                set arrival [clock_arrival $pin $corner]
                if {$arrival eq ""} {
                    error "no clock arrival at [plain_name [lindex $flop 2]] at the $corner corner"
                }
                dict set $name [$net getName] $arrival
            }
        }
    }

    set core_chains [expr {$scan_chains - 1}]
    set core_flops [lsort -integer -index 0 $core_flops]
    set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        lappend chains [chain_order $strip $arrivals]
    }
    lappend chains [chain_order $smp_flops $arrivals]

    if {$by_leaf} {
        # the functional port registers but the heads, by clock
        global port_patterns
        set head_groups [port_register_groups [lsearch -all -inline -not $port_patterns scan_in*]]
        foreach domain [list $core_flops $smp_flops] clock {core_clk smp_clk} first [list 0 $core_chains] \
                last [list [expr {$core_chains - 1}] $core_chains] {
            set tail_means {}
            foreach times [list $arrivals $slow_arrivals] {
                set sum 0.0
                foreach flop $domain {
                    set sum [expr {$sum + [dict get $times [[[[lindex $flop 2] findITerm CLK] getNet] getName]]}]
                }
                lappend tail_means [expr {$sum / [llength $domain]}]
            }
            if {![dict exists $head_groups $clock]} {
                error "no functional port register of $clock"
            }
            set pins [dict values [dict get $head_groups $clock]]
            set head_means {}
            foreach corner {fast slow} {
                set values [lmap pin $pins { clock_arrival $pin $corner }]
                lappend head_means [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
            }
            puts [format "scan: %s heads against the mean of %d port registers, %.1f ps at fast and %.1f ps at slow" \
                $clock [llength $pins] {*}$head_means]
            set corners [list $arrivals $slow_arrivals]
            for {set chain $first} {$chain <= $last} {incr chain} {
                lset chains $chain [settle_tail [lindex $chains $chain] $corners $tail_means]
            }
            set chains [settle_heads $chains $first $last $domain $corners $head_means]
        }
    }

    # the old links come off every scan input first
    set old {}
    foreach inst [$block getInsts] {
        if {![chain_flop $inst]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            dict set old [[$si getNet] getName] [$si getNet]
            $si disconnect
        }
    }

    set scan_enable [[$block findBTerm scan_en] getNet]
    set chain 0
    set links 0
    set shared 0
    foreach members $chains {
        set members [lmap member $members { lindex $member 2 }]
        if {![llength $members]} {
            error "scan chain $chain is empty"
        }

        # a chain never ends on a synchronizer's first stage
        set last [lindex $members end]
        if {[string match $sync_pattern [$last getName]]} {
            set members [lreplace $members end-1 end $last [lindex $members end-1]]
            set last [lindex $members end]
        }

        set net [chain_head_net $chain]
        set previous ""
        foreach inst $members {
            set si [$inst findITerm SI]
            $si connect $net
            if {$previous ne ""} {
                incr links
                if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                    incr shared
                }
            }
            set net [output_net $inst QN]
            set previous $inst
        }

        # scan_out is gated with scan_en, so that it stays 0 in functional mode as the RTL ties it,
        # whatever state the last flop holds out of reset; the gate stands beside the last flop
        set gate [$block findInst "scan_out_gate_$chain"]
        if {$gate eq "NULL"} {
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            set tie [$scan_out getNet]
            if {$tie ne "NULL"} {
                $scan_out disconnect
                set loads 0
                foreach iterm [$tie getITerms] {
                    if {[$iterm isInputSignal]} { incr loads }
                }
                if {!$loads && ![llength [$tie getBTerms]]} {
                    foreach iterm [$tie getITerms] {
                        odb::dbInst_destroy [$iterm getInst]
                    }
                    odb::dbNet_destroy $tie
                }
            }
            set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
            [$gate findITerm B] connect $scan_enable
            set out [odb::dbNet_create $block "scan_out_gated_$chain"]
            [$gate findITerm Y] connect $out
            $scan_out connect $out
        } else {
            set input [[$gate findITerm A] getNet]
            [$gate findITerm A] disconnect
            if {$input ne "NULL"} {
                dict set old [$input getName] $input
            }
        }
        $gate setLocation {*}[$last getLocation]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $net
        puts "scan chain $chain: [llength $members] flops, head [plain_name [lindex $members 0]]"
        incr chain
    }
    set removed [remove_dead_buffers [dict values $old]]
    puts "scan: $links links, $shared between flops on one clock net, $removed buffers left without loads removed"
    global_connect
}
