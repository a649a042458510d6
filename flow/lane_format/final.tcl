source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_tree_stage $eco_build/layout/4_slew.odb
file mkdir $eco_build/final

# fillers and metal fill
filler_placement $filler_cells
density_fill -rules $platform/fill.json
global_connect
check_supplies

file delete -force $eco_build/final/check_placement.rpt
check_placement -verbose -report_file_name $eco_build/final/check_placement.rpt
if {[file exists $eco_build/final/check_placement.rpt] && [file size $eco_build/final/check_placement.rpt] > 0} {
    error "the placement is not legal, see $eco_build/final/check_placement.rpt"
}
check_antennas -report_file $eco_build/final/antennas.rpt
check_routing $eco_build/final/route_drc.rpt

save_stage $eco_build/final/5_final.odb
write_def $eco_build/final/cittern_nav.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $eco_build/final/cittern_nav.v
report_design_area > $eco_build/final/area.rpt
