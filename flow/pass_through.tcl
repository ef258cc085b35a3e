# The pass-through registers and port buffers go on free sites of the row nearest their pins and stay
# FIRM through global placement, so that the placer cannot pull the stages together again.

# sites taken in each row by fixed cells, blockages and the cells placed here, as {x0 x1} pairs in DBU
proc pass_rows {y_low y_high} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
        lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set taken {}
    foreach row $rows {
        dict set taken [[lindex $row 0] getName] {}
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    foreach box $boxes {
        foreach row $rows {
            lassign $row r x0 y0 x1 y1
            if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
            dict lappend taken [$r getName] [list [$box xMin] [$box xMax]]
        }
    }
    list $rows $taken
}

# a free span for the instance in the row nearest y, searched from x in the direction dir (1 east, -1 west),
# within limit DBU of x; the instance is placed there, FIRM, and its span taken
proc pass_place {inst x y dir limit} {
    upvar #0 pass_row_list rows pass_taken taken
    set width [[$inst getMaster] getWidth]
    # rows by distance from y
    set order {}
    foreach row $rows {
        lassign $row r x0 y0 x1 y1
        lappend order [list [expr {abs(($y0 + $y1) / 2 - $y)}] $row]
    }
    foreach entry [lsort -integer -index 0 $order] {
        lassign [lindex $entry 1] r x0 y0 x1 y1
        set site [[$r getSite] getWidth]
        set spans [dict get $taken [$r getName]]
        # candidate origins on the site grid, walking away from x
        set start [expr {$x0 + (($x - $x0) / $site) * $site}]
        for {set step 0} {$step * $site <= $limit} {incr step} {
            set left [expr {$start + $dir * $step * $site}]
            set right [expr {$left + $width}]
            if {$left < $x0 || $right > $x1} continue
            set free 1
            foreach span $spans {
                lassign $span a b
                if {$left < $b && $right > $a} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            $inst setOrient [$r getOrient]
            $inst setLocation $left $y0
            $inst setPlacementStatus FIRM
            dict lappend taken [$r getName] [list $left $right]
            return [list $left $y0]
        }
    }
    error "pass-through: no free site for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

proc pass_plain {inst} {
    string map {\\ {}} [$inst getName]
}

# the pass-through registers by stage and bit
proc pass_registers {} {
    global pass_first_pattern pass_second_pattern
    set registers [dict create first {} second {}]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [pass_plain $inst]
        if {[regexp $pass_first_pattern $name -> bit]} {
            dict set registers first $bit $inst
        } elseif {[regexp $pass_second_pattern $name -> bit]} {
            dict set registers second $bit $inst
        }
    }
    return $registers
}

# height of a port's pin in DBU
proc pass_pin_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pass-through: no port $name"
    }
    set box [$bterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}


# the kernel table's west edge in DBU
proc pass_kernel_x {} {
    global kernel_master
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $kernel_master} {
            return [[$inst getBBox] xMin]
        }
    }
    error "pass-through: no kernel table"
}

# the registers, before the first global placement
proc place_pass_registers {} {
    global pass_first_x pass_second_gap pass_reach pass_row_list pass_taken
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set registers [pass_registers]
    set bits [lsort -integer [dict keys [dict get $registers first]]]
    if {![llength $bits] || [llength $bits] != [dict size [dict get $registers second]]} {
        error "pass-through: [llength $bits] first-stage and [dict size [dict get $registers second]] second-stage registers"
    }
    set ys [lmap bit $bits { pass_pin_y "pt_in\[$bit\]" }]
    lassign [pass_rows [expr {[tcl::mathfunc::min {*}$ys] - 4 * $dbu}] [expr {[tcl::mathfunc::max {*}$ys] + 4 * $dbu}]] \
        pass_row_list pass_taken
    set first_x [expr {[[[ord::get_db_block] getCoreArea] xMin] + int($pass_first_x * $dbu)}]
    set second_x [expr {[pass_kernel_x] - int($pass_second_gap * $dbu)}]
    set reach [expr {int($pass_reach * $dbu)}]
    foreach bit $bits y $ys {
        pass_place [dict get $registers first $bit] $first_x $y 1 $reach
        set second [dict get $registers second $bit]
        pass_place $second [expr {$second_x - [[$second getMaster] getWidth]}] [pass_pin_y "pt_out\[$bit\]"] -1 $reach
    }
    puts "pass-through: [llength $bits] first-stage registers from x [format %.2f [expr {$first_x / double($dbu)}]] um,\
          [llength $bits] second-stage registers west of x [format %.2f [expr {$second_x / double($dbu)}]] um"
}

# the port buffers once buffer_ports has put them in: each pt_in buffer west of its register, and each
# pt_out buffer east of its register
proc place_pass_buffers {} {
    global pass_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [pass_registers]
    set reach [expr {int($pass_reach * $dbu)}]
    set placed 0
    dict for {bit register} [dict get $registers first] {
        set net [[$block findBTerm "pt_in\[$bit\]"] getNet]
        set loads [lmap iterm [$net getITerms] { $iterm getInst }]
        set buffer [lindex $loads 0]
        if {[llength $loads] != 1 || [$buffer getName] eq [$register getName]} {
            error "pass-through: pt_in\[$bit\] has no single port buffer"
        }
        lassign [$register getLocation] x y
        pass_place $buffer [expr {$x - [[$buffer getMaster] getWidth]}] [expr {$y + 1}] -1 $reach
        incr placed
    }
    dict for {bit register} [dict get $registers second] {
        set net [[$block findBTerm "pt_out\[$bit\]"] getNet]
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
        if {[llength $drivers] != 1} {
            error "pass-through: pt_out\[$bit\] has no single driver"
        }
        lassign [$register getLocation] x y
        set box [$register getBBox]
        pass_place [lindex $drivers 0] [$box xMax] [expr {$y + 1}] 1 $reach
        incr placed
    }
    puts "pass-through: $placed port buffers beside their registers"
}

# The port buffers of the inputs that match pattern, each on the free site nearest its pin and FIRM like
# the pass-through cells, and dont_touch, so that neither the placer nor repair pulls it toward a far load
# and leaves the pin a long wire, which the Liberty views model less well than flat timing sees it.
proc place_pin_buffers {pattern} {
    global pass_reach pass_row_list pass_taken
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {int($pass_reach * $dbu)}]
    set buffers {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
            error "port buffers: [$bterm getName] has no single port buffer"
        }
        set box [$bterm getBBox]
        lappend buffers [list [lindex $loads 0] [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $buffers]} {
        error "port buffers: no input matches $pattern"
    }
    set ys [lmap entry $buffers { lindex $entry 2 }]
    lassign [pass_rows [expr {[tcl::mathfunc::min {*}$ys] - 4 * $dbu}] [expr {[tcl::mathfunc::max {*}$ys] + 4 * $dbu}]] \
        pass_row_list pass_taken
    set farthest 0
    foreach entry $buffers {
        lassign $entry inst x y
        lassign [pass_place $inst $x $y 1 $reach] left bottom
        set farthest [expr {max($farthest, abs($left - $x) + abs($bottom - $y))}]
        set_dont_touch [get_cells [pass_plain $inst]]
    }
    puts "port buffers: [llength $buffers] buffers of $pattern beside their pins, the farthest\
          [format %.1f [expr {$farthest / double($dbu)}]] um"
}

# detailed placement may move them, for legality only
proc release_pass_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# the middle hop: the nets from each first-stage register through buffers and inverters to the second stage
proc pass_middle_nets {} {
    set registers [pass_registers]
    set second_names {}
    dict for {bit register} [dict get $registers second] {
        dict set second_names [$register getName] $bit
    }
    set paths {}
    dict for {bit register} [dict get $registers first] {
        set nets {}
        set frontier [list [[$register findITerm QN] getNet]]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL" || [$net getName] in $nets} continue
                lappend nets [$net getName]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[dict exists $second_names [$inst getName]]} continue
                    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set frontier $next
        }
        dict set paths $bit $nets
    }
    return $paths
}

# wire of the middle hop by layer, and its longest bit, from global or detailed routes
proc report_pass_wires {file source} {
    set layers {}
    set longest 0
    set total 0
    set nets 0
    set paths [pass_middle_nets]
    dict for {bit names} $paths {
        set length 0
        foreach name $names {
            incr nets
            with_output_to_variable text [list report_wire_length -net $name -$source -verbose]
            foreach {match layer microns} [regexp -all -inline {Layer (\S+)\s*:\s*([0-9.]+)um} $text] {
                if {![dict exists $layers $layer]} {
                    dict set layers $layer 0.0
                }
                dict set layers $layer [expr {[dict get $layers $layer] + $microns}]
                set length [expr {$length + $microns}]
            }
        }
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $length)}]
    }
    set bits [dict size $paths]
    set lines [list "pass-through middle hop, $source: $bits bits on $nets nets, [format %.0f $total] um,\
        longest bit [format %.1f $longest] um, [format %.1f [expr {double($nets - $bits) / $bits}]] cells a bit"]
    foreach layer [lsort [dict keys $layers]] {
        set microns [dict get $layers $layer]
        lappend lines [format "  %-4s %9.0f um %5.1f%%" $layer $microns [expr {$total > 0 ? 100.0 * $microns / $total : 0}]]
    }
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
