source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
read_corner_views
read_db $eco_build/layout/1_patch.odb
read_sdc $shift_sdc
set_layout_rules
estimate_by_rules $slow_rules
read_corner_parasitics $eco_build/layout/patch

# hold of the scan paths on the extracted parasitics, with every release cell held
report_clock_slack $eco_build/layout/shift_patch_slack.rpt {slow fast}
hold_release_cells
global_route -start_incremental
repair_eco_hold $hold_margin
detailed_placement
global_route -end_incremental
route_in_detail $eco_build/layout/shift_route_drc.rpt $signal_layers $route_time_limit
free_release_cells
global_connect
check_supplies

save_stage $eco_build/layout/2_shift.odb

extract_corners $eco_build/layout/shift
check_constraints $eco_build/layout/check_setup_shift.rpt
report_clock_slack $eco_build/layout/shift_slack.rpt {slow fast}
