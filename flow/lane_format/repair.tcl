source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_tree_stage $eco_build/layout/2_shift.odb
read_corner_parasitics $eco_build/layout/shift

# slew, setup and hold of the functional mode, with every release cell held
report_clock_slack $eco_build/layout/shift_func_slack.rpt {slow fast}
hold_release_cells
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_test_controls
repair_eco_setup $setup_margin
repair_eco_hold $hold_margin
detailed_placement
global_route -end_incremental
route_in_detail $eco_build/layout/route_drc.rpt $signal_layers $route_time_limit
repair_routed_antennas $eco_build/layout/antennas.rpt $eco_build/layout/antenna_route_drc
free_release_cells
global_connect
check_supplies

save_stage $eco_build/layout/3_repair.odb

extract_corners $eco_build/layout/repair
report_limit_violators $eco_build/layout/limits_repair.rpt
check_constraints $eco_build/layout/check_setup.rpt
report_clock_slack $eco_build/layout/repair_slack.rpt {slow fast}
report_design_area > $eco_build/layout/repair_area.rpt
