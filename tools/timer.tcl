# on times the inputs of a gate that carry one signal as switching together, as the layout tool's timer does
# unless told otherwise, and off times each input alone, as OpenROAD does
proc time_joint_inputs {state} {
    if {$state ni {on off}} {
        error "time_joint_inputs: '$state' is neither on nor off"
    }
    set_joint_inputs [expr {$state eq "on"}]
}
