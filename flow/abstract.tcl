source [file join [file dirname [info script]] common.tcl]

read_db $build/final/8_final.odb
file mkdir $build/handoff
write_abstract_lef -bloat_occupied_layers $build/handoff/$design.lef
