source [file join [file dirname [info script]] .. flow common.tcl]

# The netlist with physical cells must link against the kit's views and hold every cell of the
# routed database. The shift constraints of the hand-off are read on it too, so that both modes'
# constraints are seen to name only what the netlist holds.
set handoff $::env(HANDOFF)
set ::timing_view 1
set ::clock_tree_built 1
read_liberty $slow_lib
foreach macro_lib $macro_libs {
    read_liberty $macro_lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $handoff/${design}_physical.v
link_design $design
read_sdc $handoff/[file tail $shift_sdc]

set counts [dict create instances 0 taps 0 fill 0]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts instances
    set master [[$inst getMaster] getName]
    if {$master eq $tap_master} {
        dict incr counts taps
    } elseif {$master in $filler_cells} {
        dict incr counts fill
    }
}
set file [open $handoff/check/physical.rpt w]
puts $file "netlist physical"
dict for {kind count} $counts {
    puts $file "$kind $count"
}
puts $file "end"
close $file
