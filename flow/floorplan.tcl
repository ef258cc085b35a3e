source flow/settings.tcl

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
source $platform_dir/setRC.tcl

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# macros by master, then by unit and index
set history {}
set coefficients {}
set kernel {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $kernel_master} {
        lappend kernel $name
    } elseif {$master eq $sram_master && [string match $history_pattern $name]} {
        lappend history $name
    } elseif {$master eq $sram_master && [string match $coef_pattern $name]} {
        lappend coefficients $name
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) belongs to no column"
    }
}
set history [lsort -dictionary $history]
set coefficients [lsort -dictionary $coefficients]
if {[llength $history] != 9 || [llength $coefficients] != 4 || [llength $kernel] != 1} {
    error "expected 9 history, 4 coefficient and 1 kernel macros, found [llength $history], [llength $coefficients], [llength $kernel]"
}
lassign $history h0 h1 h2 h3 h4 h5 h6 h7 h8
lassign $coefficients c0 c1 c2 c3

# tiers flush with the core edges, on the M4 track pitch so that the pins sit on tracks
proc on_grid {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}
set sram_height 84.0
set south_y [on_grid [expr {$core_y0 + 0.047}] 0.048]
set north_y [on_grid [expr {$core_y1 - $sram_height}] 0.048]
if {$north_y - ($south_y + $sram_height) < $tier_gap_min} {
    error "core too low for two tiers: gap [expr {$north_y - $south_y - $sram_height}] um"
}

# west to east; R0 has its pins on the west edge and MY on the east edge
set field [list \
    column [list $h0 $h5 MY] channel $history_channel column [list $h1 $h6 R0] \
    column [list $h2 $h7 MY] channel $history_channel column [list $h3 $h8 R0] \
    column [list $h4 {} MY] channel $history_channel \
    column [list $c0 $c2 MY] channel $product_channel column [list $c1 $c3 R0] \
    kernel [list $kernel MY]]
set x [on_grid [expr {$core_x0 + $west_band}] 0.054]
set columns {}
set channels {}
foreach {kind item} $field {
    switch $kind {
        column {
            lassign $item north south orient
            place_macro -macro_name $north -location [list $x $north_y] -orientation $orient
            if {$south ne ""} {
                place_macro -macro_name $south -location [list $x $south_y] -orientation $orient
                lappend columns $x
            }
            set x [expr {$x + 16.72}]
        }
        channel {
            lappend channels [list $x $item]
            set x [on_grid [expr {$x + $item + 0.053}] 0.054]
        }
        kernel {
            lassign $item name orient
            set kernel_y [on_grid [expr {($core_y0 + $core_y1 - 166.6) / 2}] 0.048]
            place_macro -macro_name $name -location [list $x $kernel_y] -orientation $orient
            set x [expr {$x + 20.33}]
        }
    }
}
puts "macro field ends at x = $x um, lane field [expr {$core_x1 - $x}] um wide"

# blockages
proc um {value} {
    global dbu
    expr {round($value * $dbu)}
}
proc add_soft_blockage {x0 y0 x1 y1} {
    global block
    [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]] setSoft
}

# hold buffers go next to the SRAM pins, so global placement leaves a strip along each pin edge
foreach inst [concat $history $coefficients $kernel] {
    set box [[$block findInst $inst] getBBox]
    set orient [[$block findInst $inst] getOrient]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$orient eq "MY"} {
        add_soft_blockage $x1 $y0 [expr {$x1 + $pin_strip_width}] $y1
    } else {
        add_soft_blockage [expr {$x0 - $pin_strip_width}] $y0 $x0 $y1
    }
}

# channel mouths on the north and south core edges
foreach channel $channels {
    lassign $channel cx width
    add_soft_blockage $cx $core_y0 [expr {$cx + $width}] [expr {$core_y0 + $mouth_depth}]
    add_soft_blockage $cx [expr {$core_y1 - $mouth_depth}] [expr {$cx + $width}] $core_y1
}

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins by side
foreach {side patterns} $pin_sides {
    set_io_pin_constraint -region $side:* -pin_names $patterns
}
# the clock enters at the middle of the south edge
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[expr {$middle - 6}]-[expr {$middle + 6}] -pin_names core_clk
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.144

save_stage 2_floorplan
