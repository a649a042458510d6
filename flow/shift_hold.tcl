source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_corner_views
read_db $build/cts/4_cts.odb
read_sdc $shift_sdc
set_layout_rules
estimate_by_rules $slow_rules
estimate_parasitics -placement

# lane scan clock delays, first from placement estimates
set_scan_lane_delays $build/cts/scan_lane_delay.rpt
read_sdc $shift_sdc
join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# The scan clock reaches the registers through the functional trees, so the scan inputs and the
# shift paths between the chains' flops need hold repair of their own.
estimate_parasitics -placement
report_clock_slack $build/cts/shift_built_slack.rpt {slow fast}
repair_timing -hold -hold_margin $hold_margin
join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_connect
check_supplies

estimate_parasitics -placement
check_constraints $build/cts/check_setup_shift.rpt
report_clock_slack $build/cts/shift_slack.rpt {slow fast}

save_stage $build/cts/4_shift.odb
