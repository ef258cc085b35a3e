# When held, the read registers of each SRAM go on free sites of the channel in front of the pins that feed them, and
# stay FIRM through global placement like the pass-through cells. Left free, the first, wire-driven global
# placement put up to a third of a history SRAM's read registers beside the read-mux cells that they feed,
# up to about 190 um from their SRAM, before any chain link existed (Design plan, section Floorplan).
# Needs flow/pass_through.tcl for pass_rows and pass_place.

# the macro pin that drives the D input of a register, or "" if none does
proc read_register_pin {inst} {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        return ""
    }
    foreach iterm [[$d getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            return $iterm
        }
    }
    return ""
}

proc place_read_registers {} {
    global read_register_pattern read_register_reach pass_row_list pass_taken
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # the pass-through placement keeps its own rows; these are the whole core's, after the spares
    set saved [list $pass_row_list $pass_taken]
    set core [$block getCoreArea]
    lassign [pass_rows [$core yMin] [$core yMax]] pass_row_list pass_taken
    set reach [expr {int($read_register_reach * $dbu)}]
    set placed [dict create]
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match $read_register_pattern [pass_plain $inst]]} continue
        set pin [read_register_pin $inst]
        if {$pin eq ""} {
            error "read registers: [pass_plain $inst] is not fed by an SRAM pin"
        }
        lappend registers [list $inst $pin]
    }
    # from the lowest pin up, so that registers of neighbouring pins take neighbouring rows
    set order {}
    foreach entry $registers {
        lassign $entry inst pin
        set box [$pin getBBox]
        lappend order [list [expr {([$box yMin] + [$box yMax]) / 2}] $entry]
    }
    foreach item [lsort -integer -index 0 $order] {
        lassign $item y entry
        lassign $entry inst pin
        set macro [$pin getInst]
        set mbox [$macro getBBox]
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        # into the channel that the pin edge faces
        if {abs($x - [$mbox xMax]) < abs($x - [$mbox xMin])} {
            pass_place $inst [$mbox xMax] $y 1 $reach
        } else {
            pass_place $inst [expr {[$mbox xMin] - [[$inst getMaster] getWidth]}] $y -1 $reach
        }
        dict incr placed [$macro getName]
    }
    lassign $saved pass_row_list pass_taken
    puts "read registers: [llength $registers] in front of the pins of [dict size $placed] SRAMs"
}

# distance from each SRAM to the farthest of its read registers, between the macro's box and the cell centre
proc report_read_registers {stage} {
    global read_register_pattern
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far [dict create]
    foreach inst [$block getInsts] {
        if {![string match $read_register_pattern [pass_plain $inst]]} continue
        set pin [read_register_pin $inst]
        if {$pin eq ""} continue
        set macro [$pin getInst]
        set mbox [$macro getBBox]
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set dx [expr {max([$mbox xMin] - $cx, 0, $cx - [$mbox xMax])}]
        set dy [expr {max([$mbox yMin] - $cy, 0, $cy - [$mbox yMax])}]
        set d [expr {hypot($dx, $dy) / $dbu}]
        set name [pass_plain $macro]
        if {![dict exists $far $name] || $d > [lindex [dict get $far $name] 0]} {
            dict set far $name [list $d [pass_plain $inst]]
        }
    }
    set worst 0
    dict for {name entry} $far {
        set worst [expr {max($worst, [lindex $entry 0])}]
    }
    puts "read registers: $stage, farthest from its SRAM [format %.1f $worst] um over [dict size $far] SRAMs"
}

# after the first placement, which orders the chains, the read registers are free to move again
proc release_read_registers {} {
    global read_register_pattern
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && [string match $read_register_pattern [pass_plain $inst]]} {
            $inst setPlacementStatus PLACED
        }
    }
}
