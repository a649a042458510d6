# Slew, load and setup repaired on the extraction of the routed layout, with each round's new and
# changed nets routed and extracted again before the next, and a round that makes things worse
# taken back. Hold is left to the earlier stages, whose repair times each corner on its own rules.
proc repair_on_routes {rules margin drc_report layers time_limit} {
    lassign [split $layers -] bottom top
    repair_routed_timing -rounds 3 -setup_margin 0 -skip_hold \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $margin -cap_margin $margin] \
        -route_args [list -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top \
            -droute_time_limit $time_limit]
}
