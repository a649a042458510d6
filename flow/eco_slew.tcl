source [file join [file dirname [info script]] common.tcl]

open_tree_stage $build/eco/7_eco.odb
read_corner_parasitics $build/eco/eco
report_limit_violators $build/eco/limits_routed.rpt

# The last route takes some repaired nets far round crowded corners, so slew and load are
# repaired once more on its extraction and the new nets are routed in place.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_test_controls
join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_route -end_incremental
route_in_detail $build/eco/slew_route_drc.rpt $signal_layers $route_time_limit
repair_routed_antennas $build/eco/slew_antennas.rpt $build/eco/slew_antenna_route_drc
global_connect
check_supplies

save_stage $build/eco/7_slew.odb

extract_corners $build/eco/slew
report_limit_violators $build/eco/limits.rpt
check_constraints $build/eco/slew_check_setup.rpt
report_clock_trees $build/eco/slew_clock
report_clock_slack $build/eco/slew_slack.rpt {slow fast}
report_lane_capture $build/eco/slew_lane_capture.rpt
report_design_area > $build/eco/slew_area.rpt
