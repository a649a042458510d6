source [file join [file dirname [info script]] common.tcl]

read_db $::env(LAYOUT_DATABASE)
file mkdir $::env(HANDOFF)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/$design.lef.part

# The abstract covers met5 with one obstruction over the whole die, on top of the supply pins at the
# strap ends. The met5 obstruction is cut back to the die between the feed strips, so that the top
# level can reach those pins.
set die [[ord::get_db_block] getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set feed_end [expr {$width - $feed_length}]
set file [open $::env(HANDOFF)/$design.lef.part]
set text [read $file]
close $file
set whole [format {(LAYER met5 ;\s+RECT) +0 0 %s %s ;} $width $height]
if {[regsub $whole $text [format {\1 %s 0 %s %s ;} $feed_length $feed_end $height] text] != 1} {
    error "the abstract has no met5 obstruction over the whole die"
}
set file [open $::env(HANDOFF)/$design.lef w]
puts -nonewline $file $text
close $file
file delete $::env(HANDOFF)/$design.lef.part

# netlist with taps, fill, diodes and supply connections, for the top level's LVS
write_verilog -include_pwr_gnd $::env(HANDOFF)/${design}_physical.v
