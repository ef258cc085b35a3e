# scan chains by location, after the first global placement

set block [ord::get_db_block]

# clock domain of a flop, traced back through clock gates and buffers to a port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

set core_flops {}
set smp_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    switch $port {
        core_clk { lappend core_flops [list $x $y $inst] }
        smp_clk { lappend smp_flops [list $x $y $inst] }
        default { error "scan flop [$inst getName] has no clock port ($port)" }
    }
}

# core flops fall into vertical strips of equal count, one chain each; a chain climbs the
# west half of its strip and comes back down the east half, so both ends lie near the south pins
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 0 $core_flops]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    lappend chains [concat $up $down]
}
set half [expr {[llength $smp_flops] / 2}]
set smp_flops [lsort -integer -index 0 $smp_flops]
lappend chains [concat [lsort -integer -index 1 [lrange $smp_flops 0 [expr {$half - 1}]]] \
                       [lsort -integer -decreasing -index 1 [lrange $smp_flops $half end]]]

set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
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

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $inst QN]
    }

    # the scan output port leaves its tie cell for the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    # scan_out is gated with scan_en, so that it stays 0 in functional mode as the RTL ties it,
    # whatever state the last flop holds out of reset
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    set net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $net
    $scan_out connect $net
    puts "scan chain $chain: [llength $members] flops"
    incr chain
}
global_connect
