source flow/settings.tcl
load_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every plain rising-edge flop becomes the scan flop of the same drive and Vt;
# the reset synchronizers (DFFASRHQN) have no scan twin and stay as they are
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    # the scan input follows the data pin until the chains are stitched after global placement
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $pins D]
    incr swapped
}
puts "scan flops: $swapped swapped"

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "$plain plain flops have no scan twin"
}

save_stage 3_scan_swap
