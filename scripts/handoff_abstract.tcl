source [file join [file dirname [info script]] .. flow common.tcl]

# The abstract is placed in a small top level, and one pin on each edge and layer is routed to
# the top level's own edge, so that pins under the abstract's obstructions are seen to be reached.
set handoff $::env(HANDOFF)
set margin 200.0
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $handoff/$design.lef
read_liberty $slow_lib
read_liberty $handoff/${design}_slow.lib

# a top level with one port for each pin that is routed
set pins {core_clk ka_lane_data[0] rec_data[0] exc_ka_chip scan_out[9]}
set ports [lmap pin $pins { regsub -all {\W} $pin {} }]
set wrapper [open $handoff/check/abstract_top.v w]
puts $wrapper "module abstract_top ([join $ports {, }]);"
set connections {}
foreach pin $pins port $ports {
    set direction [get_property [get_lib_pins */$design/$pin] direction]
    puts $wrapper "  $direction $port;"
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
        set width [llength [get_lib_pins */$design/$bus*]]
        puts $wrapper "  wire \[[expr {$width - 1}]:0\] ${bus}_bits;"
        if {$direction eq "input"} {
            puts $wrapper "  assign ${bus}_bits\[$bit\] = $port;"
        } else {
            puts $wrapper "  assign $port = ${bus}_bits\[$bit\];"
        }
        lappend connections ".$bus\(${bus}_bits\)"
    } else {
        lappend connections ".$pin\($port\)"
    }
}
puts $wrapper "  $design block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $handoff/check/abstract_top.v
link_design abstract_top

set master [[ord::get_db] findMaster $design]
set width [expr {[microns [$master getWidth]] + 2 * $margin}]
set height [expr {[microns [$master getHeight]] + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 20 20 [expr {$width - 20}] [expr {$height - 20}]] -site $site
make_tracks
set block [[ord::get_db_block] findInst block]
$block setOrigin [dbu $margin] [dbu $margin]
$block setPlacementStatus FIRM
place_pins -hor_layers met3 -ver_layers met2
global_route
file delete -force $handoff/check/abstract_drc.rpt
detailed_route -output_drc $handoff/check/abstract_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4

set file [open $handoff/check/abstract.rpt w]
puts $file "abstract top"
set markers 0
if {[file exists $handoff/check/abstract_drc.rpt]} {
    set drc [open $handoff/check/abstract_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts $file "violations $markers"
foreach pin $pins {
    set net [[$block findITerm $pin] getNet]
    puts $file "pin $pin wire [expr {$net ne "NULL" && [$net getWire] ne "NULL"}]"
}
puts $file "end"
close $file
