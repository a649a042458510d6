# estimates foretell extraction by the kit's rules
proc estimate_by_rules {rules} {
    set_extraction_rules_file $rules
}

# The core clock pin drives its clock mux in the next row, so the net between them gets no buffer
# of the tree.
proc build_clock_trees {buffers root max_skew max_slew distance} {
    set_cts_config -skip_nets {core_clk}
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew -max_slew $max_slew \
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
