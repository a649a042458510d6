source [file join [file dirname [info script]] common.tcl]

open_stage $build/floorplan/4_power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins [dict create {*}$scan_pairs]

# Every flop becomes its scan twin. The scan data pin loops back to the flop's own output until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}_scan"]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            [$scan_flop findITerm [[$term getMTerm] getName]] connect $net
        }
    }
    set output [$scan_flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_q"]
        $output connect $net
    }
    [$scan_flop findITerm SCD] connect [$output getNet]
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
global_connect

# no plain flop or latch may remain
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df|edf|dlx|dlr)} [[$inst getMaster] getName]]} {
        puts "no scan twin: [$inst getName] ([[$inst getMaster] getName])"
        incr plain
    }
}
if {$plain} {
    error "$plain flops have no scan twin"
}

set report [open $build/floorplan/scan_swap.rpt w]
puts $report "swapped $swapped"
close $report

save_stage $build/floorplan/5_scan_swap.odb
