# functional clocks of the 90 MHz grade
set func_sdc $repository/constraints/cittern_nav_90mhz_func.sdc

# The outline of release 2.0, which this release keeps. With 0.3% more cell area the search by
# utilization would take the next gap step and a die of 2074.14 x 3111.21 um.
set outline_back_gap 135.46

# Release 2.1's gates and their copies added 17% of global route wire to release 2.0's (7.43 M
# against 6.36 M um in run r19). At release 2.0's target density the placer packed the Ka channel
# into a block against the channel between the history macro and the Ka record column, which then
# carried 1,852 of the 2,047 tracks of overflow, and the detailed router took nets there up to
# eight times round. The target density is held to release 2.0's demand for wire per placed area,
# 0.40 x 6.36 / 7.43.
set place_density 0.34

# slew bounds of the grade's delay matching, for the reasons given in grade_90mhz.tcl
set core_match_own_slew 0.4
set core_match_slew 0.20

# Gate copies cannot be larger than sdlclkp_4, and with clusters of 0.035 pF (up to 0.05 pF once
# small ones joined) 177 of them drove their registers at more than 0.20 ns at ss. The matching's
# 0.20 ns bound then kept 77 of the 128 taps at their largest size, so early taps were never
# slowed. Gated clusters are therefore held to 0.025 pF. Taps regrouped by place, tried with it,
# gave 0.804 ns of routed skew against 0.546 ns without.
set core_gated_leaf_load 0.025

# Lane tree roots beside their clock muxes. On that tree each lane's data pins get the buffer, of
# buf_1, buf_2, buf_4 and buf_6, that leaves the widest of the smaller of the setup and hold windows
# at ss and ff, among those that keep the capture flops' D pins 10% inside the slew limit and the
# spread within 0.6 ns. This is buf_2 for both lanes (hold 0.104 ns for Ka and 0.162 ns for X at
# ss), since buf_1 reached 0.559 ns and 0.573 ns of slew.
set lane_roots_beside_mux 1
set lane_port_buffers {ka sky130_fd_sc_hd__buf_2 x sky130_fd_sc_hd__buf_2}

# gates of release 2.1, each a path class of its enable
set added_gate_classes {
    config *.config_gate.u_gate*
    prediction *.prediction_gate.u_gate*
    result *.result_gate.u_gate*
    window *.window_gate.u_gate*
    update *.update_gate.u_gate*
    macro *.macro_gate.u_gate*
}
