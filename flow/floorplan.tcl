source flow/settings.tcl

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
source $platform_dir/setRC.tcl

# The rows are made from the die's corner and then moved by the core inset, because the floorplan
# command snaps the core to the kit's site grid at the origin.
set core_width [expr {$row_sites * 0.054}]
set core_height [expr {$rows * 0.27}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $core_width $core_height]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shift_x [expr {round($core_inset_x * $dbu)}]
set shift_y [expr {round($core_inset_y * $dbu)}]
foreach row [$block getRows] {
    set name [$row getName]
    set row_site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set direction [$row getDirection]
    set count [$row getSiteCount]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [expr {$x + $shift_x}] [expr {$y + $shift_y}] $orient $direction $count $spacing
}
set core_box [odb::Rect]
$core_box init $shift_x $shift_y [expr {$shift_x + round($core_width * $dbu)}] [expr {$shift_y + round($core_height * $dbu)}]
$block setCoreArea $core_box

# routing tracks
# The rows start at the core inset rather than on the kit's track origin, so the tracks of M1 to M3,
# which reach the cells' pins, move with them. M4 and above keep the kit's grid, on which the macro
# and port pins sit.
set row_x [expr {$core_inset_x + 0.009}]
set row_y [expr {$core_inset_y + 0.009}]
make_tracks M1 -x_offset $row_x -x_pitch 0.036 -y_offset $row_y -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset $row_x -x_pitch 0.036 -y_offset [expr {$core_inset_y + $offset}] -y_pitch 0.270
}
make_tracks M3 -x_offset $row_x -x_pitch 0.036 -y_offset $row_y -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
foreach layer {M8 M9 Pad} {
    make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

set core [$block getCoreArea]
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
set kernel_y [expr {max([on_grid [expr {($core_y0 + $core_y1 - $kernel_height) / 2}] 0.048], $south_y)}]
if {$kernel_y < $core_y0 - 1e-6 || $kernel_y + $kernel_height > $core_y1 + 1e-6} {
    error "core too low for the kernel table: [expr {$core_y1 - $core_y0}] um"
}

# West to east, each item is an SRAM, a channel or the kernel table. R0 has its pins on the west edge
# and MY on the east edge. The first history SRAM faces the west band, and the others face each other
# in pairs.
set field [list column [list $h0 R0]]
set pair 0
foreach {west east} [list $h1 $h2 $h3 $h4 $h5 $h6 $h7 $h8 $c0 $c1 $c2 $c3] {
    set width [expr {[incr pair] <= $wide_channel_pairs ? $history_channel : $sram_channel}]
    lappend field column [list $west MY] channel $width column [list $east R0]
}
lappend field channel $sram_channel kernel [list $kernel R0]

set x [on_grid [expr {$core_x0 + $west_band}] 0.054]
set field_start $x
set channels {}
foreach {kind item} $field {
    switch $kind {
        column {
            lassign $item name orient
            place_macro -macro_name $name -location [list $x $south_y] -orientation $orient
            set x [on_grid [expr {$x + 16.72 + $macro_gap + 0.053}] 0.054]
        }
        channel {
            lappend channels [list $x $item]
            set x [on_grid [expr {$x + $item + 0.053}] 0.054]
        }
        kernel {
            lassign $item name orient
            place_macro -macro_name $name -location [list $x $kernel_y] -orientation $orient
            set x [on_grid [expr {$x + 20.33 + $macro_gap + 0.053}] 0.054]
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
set kernel_east [[[$block findInst $kernel] getBBox] xMax]
odb::dbBlockage_create $block $kernel_east [um $core_y0] [um $core_x1] [um $core_y1]
puts "strip east of the kernel table: [expr {$die_width - $kernel_east / double($dbu)}] um to the die edge"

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
    set mouth_y [expr {$south_y + $sram_height}]
    add_soft_blockage $cx $mouth_y [expr {$cx + $width}] [expr {$mouth_y + $mouth_depth}]
}

# routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every signal pin stands where the abstract of release 1.4 has it, because the chip's top level is
# built around that abstract. The places came from the pin rules of the Design plan, section Pins.
source flow/pin_places.tcl

save_stage 2_floorplan
