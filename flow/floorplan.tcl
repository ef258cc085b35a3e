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

# macros on the M4 track pitch, so that their pins sit on tracks
proc on_grid {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}
set sram_height 84.0
set kernel_height 166.6
set south_y [on_grid [expr {$core_y0 + 0.047}] 0.048]
set north_y [on_grid [expr {$core_y1 - $sram_height}] 0.048]
set kernel_y [expr {max([on_grid [expr {($core_y0 + $core_y1 - $kernel_height) / 2}] 0.048], $south_y)}]
if {$kernel_y < $core_y0 - 1e-6 || $kernel_y + $kernel_height > $core_y1 + 1e-6} {
    error "core too low for the kernel table: [expr {$core_y1 - $core_y0}] um"
}

# West to east, each item is a column of one or two SRAMs, a channel or the kernel table. R0 has its
# pins on the west edge and MY on the east edge.
switch $macro_arrangement {
    two_tier {
        if {$north_y - ($south_y + $sram_height) < $tier_gap_min} {
            error "core too low for two tiers: gap [expr {$north_y - $south_y - $sram_height}] um"
        }
        set field [list \
            column [list $h0 $h5 MY] channel $history_channel column [list $h1 $h6 R0] \
            column [list $h2 $h7 MY] channel $history_channel column [list $h3 $h8 R0] \
            column [list $h4 {} MY] channel $history_channel \
            column [list $c0 $c2 MY] channel $product_channel column [list $c1 $c3 R0] \
            kernel [list $kernel MY]]
    }
    single_tier {
        # the first history SRAM faces the west region, and the others face each other in pairs
        set field [list column [list $h0 R0]]
        foreach {west east} [list $h1 $h2 $h3 $h4 $h5 $h6 $h7 $h8 $c0 $c1 $c2 $c3] {
            lappend field column [list $west MY] channel $sram_channel column [list $east R0]
        }
        lappend field channel $sram_channel kernel [list $kernel R0]
    }
}

set x [on_grid [expr {$core_x0 + $west_band}] 0.054]
set field_start $x
set channels {}
foreach {kind item} $field {
    switch $kind {
        column {
            if {$macro_arrangement eq "two_tier"} {
                lassign $item north south orient
                place_macro -macro_name $north -location [list $x $north_y] -orientation $orient
                if {$south ne ""} {
                    place_macro -macro_name $south -location [list $x $south_y] -orientation $orient
                }
            } else {
                lassign $item name orient
                place_macro -macro_name $name -location [list $x $south_y] -orientation $orient
            }
            set x [expr {$macro_arrangement eq "two_tier" ? $x + 16.72 : [on_grid [expr {$x + 16.72 + $macro_gap + 0.053}] 0.054]}]
        }
        channel {
            lappend channels [list $x $item]
            set x [on_grid [expr {$x + $item + 0.053}] 0.054]
        }
        kernel {
            lassign $item name orient
            place_macro -macro_name $name -location [list $x $kernel_y] -orientation $orient
            set x [expr {$macro_arrangement eq "two_tier" ? $x + 20.33 : [on_grid [expr {$x + 20.33 + $macro_gap + 0.053}] 0.054]}]
        }
    }
}
puts "macro field ends at x = $x um, [expr {$core_x1 - $x}] um short of the east core edge"
if {$x > $core_x1} {
    error "macro field too long for the core"
}

# blockages
proc um {value} {
    global dbu
    expr {round($value * $dbu)}
}
proc add_soft_blockage {x0 y0 x1 y1} {
    global block
    [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]] setSoft
}

# Cells between the kernel table at the east end and the east core edge would reach the rest of the
# core only over the table on M5 and above, so that strip is blocked. Taps that land in it are taken
# out after tap insertion.
if {$macro_arrangement eq "single_tier"} {
    set kernel_east [[[$block findInst $kernel] getBBox] xMax]
    odb::dbBlockage_create $block $kernel_east [um $core_y0] [um $core_x1] [um $core_y1]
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

# channel mouths, where a channel opens onto rows
foreach channel $channels {
    lassign $channel cx width
    set mouth_y [expr {$macro_arrangement eq "two_tier" ? $core_y0 : $south_y + $sram_height}]
    add_soft_blockage $cx $mouth_y [expr {$cx + $width}] [expr {$mouth_y + $mouth_depth}]
    if {$macro_arrangement eq "two_tier"} {
        add_soft_blockage $cx [expr {$core_y1 - $mouth_depth}] [expr {$cx + $width}] $core_y1
    }
}

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins by side, on the part of each edge that no macro covers
# a single tier covers the south edge east of the west region
set spans [dict create left * right * top * bottom *]
if {$macro_arrangement eq "single_tier"} {
    dict set spans bottom $core_x0-[expr {$field_start - $pin_clearance}]
}
# the pass-through outputs follow their inputs, below
foreach {side patterns} $pin_sides {
    set patterns [lsearch -all -inline -not $patterns pt_out*]
    if {$patterns eq ""} continue
    set_io_pin_constraint -region $side:[dict get $spans $side] -pin_names $patterns
}
# Each pass-through output stands at the height of its input, in bit order, so that instances side by
# side join with straight wires.
set pass_in {}
set pass_mirror {}
foreach port [lsort -dictionary [lmap pin [get_ports pt_in*] {get_full_name $pin}]] {
    regsub {^pt_in} $port pt_out partner
    lappend pass_in $port
    lappend pass_mirror $port $partner
}
set_io_pin_constraint -group -order -pin_names $pass_in
set_io_pin_constraint -mirrored_pins $pass_mirror
# the clock enters at the middle of the free south edge
set middle [expr {$die_width / 2}]
if {[dict get $spans bottom] ne "*"} {
    lassign [split [dict get $spans bottom] -] from to
    set middle [expr {($from + $to) / 2}]
}
set_io_pin_constraint -region bottom:[expr {$middle - 6}]-[expr {$middle + 6}] -pin_names core_clk
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.144

save_stage 2_floorplan
