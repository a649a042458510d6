source [file join [file dirname [info script]] common.tcl]

open_tree_stage $::env(LAST_REPAIR)
file mkdir $build/final

# fillers and metal fill
filler_placement $filler_cells
density_fill -rules $platform/fill.json
global_connect
check_supplies

file delete -force $build/final/check_placement.rpt
check_placement -verbose -report_file_name $build/final/check_placement.rpt
if {[file exists $build/final/check_placement.rpt] && [file size $build/final/check_placement.rpt] > 0} {
    error "the placement is not legal, see $build/final/check_placement.rpt"
}
check_antennas -report_file $build/final/antennas.rpt
check_routing $build/final/route_drc.rpt

save_stage $build/final/8_final.odb
write_def $build/final/cittern_nav.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $build/final/cittern_nav.v
report_design_area > $build/final/area.rpt
