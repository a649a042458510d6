source [file join [file dirname [info script]] common.tcl]

read_db $build/place/3_detail.odb
read_timing_views
read_sdc $shift_sdc
set_layout_rules

estimate_parasitics -placement
check_constraints $build/place/check_setup_shift.rpt
report_clock_slack $build/place/shift_slack.rpt
