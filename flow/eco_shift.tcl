source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_corner_views
read_db $build/route/6_detail.odb
read_sdc $shift_sdc
set_layout_rules
estimate_by_rules $slow_rules
file mkdir $build/eco
read_corner_parasitics $build/route/routed

# lane scan clock delays and shift hold on the extracted parasitics, routed again in place
report_clock_slack $build/eco/shift_routed_slack.rpt {slow fast}
global_route -start_incremental
set_scan_lane_delays $build/eco/scan_lane_delay.rpt
read_sdc $shift_sdc
repair_timing -hold -hold_margin $hold_margin
join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_route -end_incremental
route_in_detail $build/eco/shift_route_drc.rpt $signal_layers $route_time_limit
global_connect
check_supplies

save_stage $build/eco/7_shift.odb

extract_corners $build/eco/shift
check_constraints $build/eco/check_setup_shift.rpt
report_clock_slack $build/eco/shift_slack.rpt {slow fast}
