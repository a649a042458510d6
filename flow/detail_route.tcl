source [file join [file dirname [info script]] common.tcl]

open_tree_stage $build/route/5_global.odb

route_in_detail $build/route/route_drc.rpt $signal_layers $route_time_limit

check_antennas -report_file $build/route/antennas.rpt
global_connect
check_supplies

save_stage $build/route/6_detail.odb

extract_corners $build/route/routed
report_clock_trees $build/route/routed_clock
report_clock_slack $build/route/detail_slack.rpt {slow fast}
report_lane_capture $build/route/routed_lane_capture.rpt
