# ports with an input or output delay against a clock in functional mode; the reset pins, scan_en and
# test_mode reach nearly every register in shift mode and stay out
set port_patterns {tx_* us_* res_* pt_* ts_* scan_in*}

# the database escapes the brackets in instance names, the timer does not
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc stops_walk {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match ICG* [$master getName]]}
}

# clock pin of every register by instance name, without macros and clock gates
proc register_clock_pins {} {
    set clock_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        dict set clock_pins [string range $name 0 [expr {[string last / $name] - 1}]] $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[stops_walk $inst]} {
            dict unset clock_pins [plain_name $inst]
        }
    }
    return $clock_pins
}

# the first registers behind each matching port, through any number of gates, by name with their
# clock pins; port_count in the caller gets the number of ports
proc port_registers {patterns} {
    upvar port_count ports
    set clock_pins [register_clock_pins]
    set registers {}
    set ports 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        set net [$bterm getNet]
        if {!$matched || $net eq "NULL"} continue
        incr ports
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set frontier [list $net]
        set seen [dict create [$net getName] 1]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set name [plain_name $inst]
                    if {[dict exists $clock_pins $name]} {
                        dict set registers $name [dict get $clock_pins $name]
                        continue
                    }
                    if {[stops_walk $inst]} continue
                    foreach other [$inst getITerms] {
                        if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                        set other_net [$other getNet]
                        if {$other_net eq "NULL" || [dict exists $seen [$other_net getName]]} continue
                        if {[$other_net getSigType] in {POWER GROUND CLOCK}} continue
                        dict set seen [$other_net getName] 1
                        lappend next $other_net
                    }
                }
            }
            set frontier $next
        }
    }
    return $registers
}

# clock domain of a flop, traced back through clock gates and buffers to a port
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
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

# the port registers of each clock, as a dict of clock port to a dict of register to clock pin
proc port_register_groups {patterns} {
    upvar port_count port_count
    set registers [port_registers $patterns]
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        if {![dict exists $registers $name]} continue
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock eq ""} {
            error "port register $name has no clock port"
        }
        dict set groups $clock $name [dict get $registers $name]
    }
    return $groups
}

# rising clock arrival at a pin, midway between the early and the late edge, or empty
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}
