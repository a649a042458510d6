# functional clocks of the 90 MHz grade
set func_sdc $repository/constraints/cittern_nav_90mhz_func.sdc

# The outline of release 2.0, which this release keeps. With 0.3% more cell area the search by
# utilization would take the next gap step and a die of 2074.14 x 3111.21 um.
set outline_back_gap 135.46

# slew bounds of the grade's delay matching, for the reasons given in grade_90mhz.tcl
set core_match_own_slew 0.4
set core_match_slew 0.20

# Gate copies cannot be larger than sdlclkp_4, and with clusters of 0.035 pF (up to 0.05 pF once
# small ones joined) 177 of them drove their registers at more than 0.20 ns at ss. The matching's
# 0.20 ns bound then kept 77 of the 128 taps at their largest size, so early taps were never
# slowed. Gated clusters are therefore held to 0.025 pF. Taps regrouped by place, tried with it,
# gave 0.804 ns of routed skew against 0.546 ns without.
set core_gated_leaf_load 0.025

# The X lane's tree came out 0.13 ns later than in release 2.0, and its falling-edge capture flops
# missed hold by 0.019 ns at ss. Its data pins, whose nets to the capture flops are
# short, get a buf_1 each, which adds about 0.22 ns to all six alike; the Ka lane's longer nets keep
# their buf_4, since a buf_1 spread them by 0.64 ns.
set lane_port_buffers {x sky130_fd_sc_hd__buf_1}

# gates of release 2.1, each a path class of its enable
set added_gate_classes {
    config *.config_gate.u_gate*
    prediction *.prediction_gate.u_gate*
    result *.result_gate.u_gate*
    window *.window_gate.u_gate*
    update *.update_gate.u_gate*
    macro *.macro_gate.u_gate*
}
