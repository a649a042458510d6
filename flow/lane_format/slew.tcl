source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_tree_stage $eco_build/layout/3_repair.odb
read_corner_parasitics $eco_build/layout/repair

# slew, load and setup once more on the extraction of the last route, the new nets routed in place
hold_release_cells
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_test_controls
repair_eco_setup $setup_margin
detailed_placement
global_route -end_incremental
route_in_detail $eco_build/layout/slew_route_drc.rpt $signal_layers $route_time_limit
repair_routed_antennas $eco_build/layout/slew_antennas.rpt $eco_build/layout/slew_antenna_route_drc

# Sign-off extraction read three long new nets 18% slower than the flow's own at a 10% margin, so
# slew and load are repaired once more on the extraction of the antenna rounds with more in hand.
extract_corners $eco_build/layout/slew_antennas
global_route -start_incremental
repair_design -slew_margin $eco_last_slew_margin -cap_margin $slew_margin
detailed_placement
global_route -end_incremental
route_in_detail $eco_build/layout/slew_last_route_drc.rpt $signal_layers $route_time_limit
free_release_cells
global_connect
check_supplies

save_stage $eco_build/layout/4_slew.odb

extract_corners $eco_build/layout/slew
report_limit_violators $eco_build/layout/limits_slew.rpt
check_constraints $eco_build/layout/check_setup_slew.rpt
report_clock_trees $eco_build/layout/clock
report_clock_slack $eco_build/layout/slew_slack.rpt {slow fast}
report_lane_capture $eco_build/layout/lane_capture.rpt
report_design_area > $eco_build/layout/area.rpt
