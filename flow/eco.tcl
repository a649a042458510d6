source [file join [file dirname [info script]] common.tcl]

open_tree_stage $build/eco/7_shift.odb
file mkdir $build/eco
read_corner_parasitics $build/eco/shift

# last misses, repaired and routed again in place
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_test_controls
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_route -end_incremental
route_in_detail $build/eco/route_drc.rpt $signal_layers $route_time_limit

# antennas of the detailed routes
repair_routed_antennas $build/eco/antennas.rpt $build/eco/antenna_route_drc
global_connect
check_supplies

save_stage $build/eco/7_eco.odb

extract_corners $build/eco/eco
check_constraints $build/eco/check_setup.rpt
report_clock_trees $build/eco/clock
report_clock_slack $build/eco/eco_slack.rpt {slow fast}
report_lane_capture $build/eco/lane_capture.rpt
report_design_area > $build/eco/area.rpt
