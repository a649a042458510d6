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

# The router's timer by default takes inputs of a gate that carry one signal as switching together,
# which sign-off does not. The hand-off sessions and the routed path classes time each input on its
# own, as sign-off does, while the layout stages keep the default as a margin.
proc time_as_signoff {} {
    set_joint_inputs 0
}
