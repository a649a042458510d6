# estimates foretell extraction by the kit's rules
proc estimate_by_rules {rules} {
    set_extraction_rules_file $rules
}

# trees of the given clock nets alone; the core clock tree is built by the flow's own script
proc build_clock_trees {nets buffers root max_skew max_slew distance} {
    clock_tree_synthesis -clk_nets $nets -buf_list $buffers -root_buf $root -max_skew $max_skew -max_slew $max_slew \
        -distance_between_buffers $distance -apply_ndr none
}

proc route_in_detail {report layers time_limit} {
    lassign [split $layers -] bottom top
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top \
        -droute_time_limit $time_limit -verbose 1
}

# violations of the routed design by the router's own checker
proc check_routing {report} {
    detailed_route -check_only -output_drc $report
}

# Repairs of a functional ECO on a routed layout: hold only where the margin is missed, with no
# padding of ends that meet it, and no cell moved or placed again, so that the release's cells stay.
proc repair_eco_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

proc repair_eco_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again
}
