source [file join [file dirname [info script]] common.tcl]

open_tree_stage $build/cts/4_shift.odb
file mkdir $build/route
file delete -force $build/route/congestion.rpt $build/route/congestion_repaired.rpt

# capacity kept back for the detailed router
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack $build/route/routed_slack.rpt {slow fast}

# delay matching of the core clock tree and repair on the global routes
global_route -start_incremental
match_core_clock_tree
read_sdc $func_sdc
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_test_controls
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
global_connect
check_supplies
check_antennas -report_file $build/route/antennas_global.rpt

file delete -force $build/route/check_placement.rpt
check_placement -verbose -report_file_name $build/route/check_placement.rpt
if {[file exists $build/route/check_placement.rpt] && [file size $build/route/check_placement.rpt] > 0} {
    error "the placement is not legal, see $build/route/check_placement.rpt"
}

estimate_parasitics -global_routing
check_constraints $build/route/check_setup.rpt
report_clock_trees $build/route/clock
report_clock_slack $build/route/global_slack.rpt {slow fast}
report_lane_capture $build/route/lane_capture.rpt
report_design_area > $build/route/area.rpt

save_stage $build/route/5_global.odb
