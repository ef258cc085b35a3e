# Spare cells for metal-only fixes. Each group stands at a point of the grid that the settings give, in
# the rows that the macros, halos and blockages leave free, with every input on a tie cell of its own
# group and every output open. The register's clock joins core_clk, so that the tree balances it.

proc spare_kind {master} {
    string tolower [regsub {x[0-9p]+(f)?_ASAP7_75t_[A-Z]+$} $master {}]
}

# free stretches of one row in DBU, {x0 x1} each, without blockages and fixed or placed cells
proc spare_row_free {row boxes} {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
        set next {}
        foreach span $free {
            lassign $span a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend next $span
                continue
            }
            if {$x0 > $a} {
                lappend next [list $a $x0]
            }
            if {$x1 < $b} {
                lappend next [list $x1 $b]
            }
        }
        set free $next
    }
    return $free
}

# Soft blockages count too: they keep the SRAM pin strips and the channel mouths for buffers and wires.
# With cells, the placed ones count: macros, taps and the pass-through stages.
proc spare_obstacles {with_cells} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {!$with_cells} {
        return $boxes
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# grid points: spare_lines lines over the core height, and along each line a group every
# spare_reach or less of each free stretch of the row under it. A lone group is centred on its
# stretch. Several start a quarter of their spacing from the west end, because at the centred
# places the groups of the north field cost hundreds of hold cells in the tree (run r20).
proc spare_grid {} {
    global spare_lines spare_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set height [expr {[$core yMax] - [$core yMin]}]
    set boxes [spare_obstacles 0]
    set reach [expr {round($spare_reach * $dbu)}]
    set points {}
    for {set line 0} {$line < $spare_lines} {incr line} {
        set y [expr {[$core yMin] + round(($line + 0.5) * $height / $spare_lines)}]
        set stretches {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$y < [$box yMin] || $y >= [$box yMax]} continue
            lappend stretches {*}[spare_row_free $row $boxes]
        }
        # rows that abut end to end make one stretch
        set merged {}
        foreach stretch [lsort -integer -index 0 $stretches] {
            if {[llength $merged] && [lindex $merged end 1] >= [lindex $stretch 0]} {
                lset merged end 1 [expr {max([lindex $merged end 1], [lindex $stretch 1])}]
            } else {
                lappend merged $stretch
            }
        }
        set column 0
        foreach stretch $merged {
            lassign $stretch a b
            set count [expr {max(1, int(ceil(double($b - $a) / $reach)))}]
            for {set index 0} {$index < $count} {incr index} {
                set offset [expr {$count > 1 ? 0.25 : 0.5}]
                lappend points [list $line $column [expr {$a + round(($index + $offset) * ($b - $a) / $count)}] $y]
                incr column
            }
        }
    }
    return $points
}

# the nearest free span for a cell of width DBU to the point, over the rows by distance
proc spare_site {x y width} {
    upvar #0 spare_free free
    set best ""
    set best_distance 0
    foreach key [dict keys $free] {
        lassign $key row row_y
        set dy [expr {abs($row_y - $y)}]
        if {$best ne "" && $dy >= $best_distance} continue
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        foreach span [dict get $free $key] {
            lassign $span a b
            # the span's ends on the site grid
            set a [expr {$origin + int(ceil(double($a - $origin) / $site)) * $site}]
            set last [expr {$origin + int(floor(double($b - $width - $origin) / $site)) * $site}]
            if {$last < $a} continue
            set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
            set left [expr {max($a, min($left, $last))}]
            set distance [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $key $row $left $row_y]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }

    # the span is taken
    lassign $best key row left row_y
    set spans {}
    foreach span [dict get $free $key] {
        lassign $span a b
        if {$left >= $a && $left + $width <= $b} {
            if {$left > $a} {
                lappend spans [list $a $left]
            }
            if {$left + $width < $b} {
                lappend spans [list [expr {$left + $width}] $b]
            }
        } else {
            lappend spans $span
        }
    }
    dict set free $key $spans
    list $row $left $row_y
}

proc place_spares {} {
    global spare_mix spare_groups build_dir
    upvar #0 spare_free free
    set block [ord::get_db_block]
    set db [ord::get_db]

    set free {}
    set boxes [spare_obstacles 1]
    foreach row [$block getRows] {
        dict set free [list $row [[$row getBBox] yMin]] [spare_row_free $row $boxes]
    }
    set points [spare_grid]
    if {[llength $points] != $spare_groups} {
        foreach point $points {
            puts "spares: grid point [lrange $point 0 1] at [expr {[lindex $point 2] / 1000.0}] [expr {[lindex $point 3] / 1000.0}]"
        }
        error "spares: the grid gives [llength $points] groups, the plan $spare_groups"
    }

    set clock [[$block findBTerm core_clk] getNet]
    set plan [open $build_dir/spares.txt w]
    puts $plan "# group instance master x y orient, written by flow/spares.tcl"
    set cells 0
    foreach point $points {
        lassign $point line column x y
        set group [format "spare_%d_%02d" $line $column]
        set ties {}
        foreach {master count tie} $spare_mix {
            set kind [spare_kind $master]
            for {set index 0} {$index < $count} {incr index} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_${kind}_$index]
                lassign [spare_site $x $y [[$inst getMaster] getWidth]] row left row_y
                $inst setOrient [$row getOrient]
                $inst setLocation $left $row_y
                $inst setPlacementStatus LOCKED
                puts $plan "$group [$inst getName] $master [expr {$left / 1000.0}] [expr {$row_y / 1000.0}] [$inst getOrient]"
                incr cells

                # tie cells drive a net of the group, which the other cells' inputs join
                if {$tie eq "source"} {
                    set net [odb::dbNet_create $block ${group}_$kind]
                    [$inst findITerm [lindex [spare_outputs $inst] 0]] connect $net
                    dict set ties $kind $net
                    $inst setDoNotTouch 1
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        $iterm connect $clock
                    } else {
                        $iterm connect [dict get $ties $tie]
                    }
                }
                # the tree builder reconnects clock pins, so a clocked spare stays free of dont-touch
                if {![string match DFF* $master]} {
                    $inst setDoNotTouch 1
                }
            }
        }
        dict for {kind net} $ties {
            $net setDoNotTouch 1
        }
    }
    close $plan
    global_connect
    puts "spares: $cells cells in [llength $points] groups"
}

proc spare_outputs {inst} {
    set names {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return $names
}

# Every stage keeps the spares where the placement stage put them: each one planned is there, with its
# master, place and orientation, and locked.
proc check_spares {stage} {
    global build_dir spare_pattern
    set block [ord::get_db_block]
    set plan [open $build_dir/spares.txt]
    set planned 0
    set faults {}
    while {[gets $plan line] >= 0} {
        if {[string match #* $line]} continue
        lassign $line group name master x y orient
        incr planned
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is gone"
            continue
        }
        lassign [$inst getLocation] at_x at_y
        if {[[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orient
            || $at_x != round($x * 1000) || $at_y != round($y * 1000) || [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] at [expr {$at_x / 1000.0}] [expr {$at_y / 1000.0}]"
        }
    }
    close $plan
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $spare_pattern [$inst getName]]} {
            incr found
        }
    }
    if {[llength $faults] || $found != $planned} {
        error "$stage: [llength $faults] of $planned spare cells moved or lost, $found found: [lrange $faults 0 4]"
    }
    puts "$stage: $found spare cells in place"
}
