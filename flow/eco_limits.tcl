source [file join [file dirname [info script]] common.tcl]
source [file join $repository tools routed_repair.tcl]

open_tree_stage $build/eco/7_slew.odb
read_corner_parasitics $build/eco/slew

# what the last slew repair left, repaired on routed wires
repair_on_routes $slow_rules $slew_margin $build/eco/limits_route_drc.rpt $signal_layers $route_time_limit
if {[check_antennas -report_file $build/eco/limits_antennas.rpt] > 0} {
    repair_routed_antennas $build/eco/limits_antennas.rpt $build/eco/limits_antenna_route_drc
}
global_connect
check_supplies

save_stage $build/eco/7_limits.odb

extract_corners $build/eco/limits
report_limit_violators $build/eco/limits_repaired.rpt
check_constraints $build/eco/limits_check_setup.rpt
report_clock_trees $build/eco/limits_clock
report_clock_slack $build/eco/limits_slack.rpt {slow fast}
report_lane_capture $build/eco/limits_lane_capture.rpt
report_design_area > $build/eco/limits_area.rpt
