source flow/settings.tcl
load_stage 4_tap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid; the chip grid on M8 lands on the M7 straps, which carry the block pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset 5.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces the V6 cuts 34 nm apart, below the deck's 45 nm
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid: M5 straps across each macro land on its M4 supply pins
# M6 to M7 vias over the macros come from the core grid alone, because a second array stood 8 nm from the first
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$m5_pitch / 2}] -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M6 tracks over the kernel column: the pass-through bus and every other west-east net
# crosses the column on M6, since the macro blocks M1 to M4 from tier to tier
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kernel [lindex [get_cells -filter "ref_name == $kernel_master"] 0]
set kernel_box [[$block findInst [get_full_name $kernel]] getBBox]
set column_x0 [expr {[$kernel_box xMin] - round($macro_halo * $dbu)}]
set column_x1 [expr {[$kernel_box xMax] + round($macro_halo * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]
set band [expr {round($kernel_free_tracks * [$m6 getPitch] / 2.0)}]
set middle [expr {([$kernel_box yMin] + [$kernel_box yMax]) / 2}]
set band_y0 [expr {$middle - $band}]
set band_y1 [expr {$middle + $band}]

set cut 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set y0 [$box yMin]
            set y1 [$box yMax]
            if {$y1 <= $band_y0 || $y0 >= $band_y1} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            if {$x1 <= $column_x0 || $x0 >= $column_x1} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
                if {[lsearch -exact [lmap layer $layers {$layer getName}] M6] >= 0} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[[$box getTechLayer] getName] ne "M6"} continue
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            if {$x0 < $column_x0} {
                odb::dbSBox_create $swire $m6 $x0 $y0 $column_x0 $y1 $shape
            }
            if {$x1 > $column_x1} {
                odb::dbSBox_create $swire $m6 $column_x1 $y0 $x1 $y1 $shape
            }
            incr cut
        }
    }
}
puts "M6 straps cut over the kernel column: $cut, band [expr {2.0 * $band / $dbu}] um"

save_stage 5_pdn
