set design cittern_nav
set build $::env(BUILD)
set repository [file normalize [file join [file dirname [info script]] ..]]

# kit
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set site unithd
set site_width 0.46
set row_height 2.72

# extraction rules of the kit, max for the slow corner and min for the fast one
set rules_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set slow_rules $rules_folder/rules.openrcx.sky130A.max.calibre
set fast_rules $rules_folder/rules.openrcx.sky130A.min.calibre

# The kit's cell LEF gives the diode's pin a gate area as large as its diffusion, which the
# antenna check adds to every net with a diode. The run-time copy drops it.
set cell_lefs [list $build/kit/sky130_fd_sc_hd.lef $kit/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef]

# The macro views are run-time copies: the Liberty without the 0.04 ns slew limit on address and
# mask pins, which no cell meets, and the LEF with the gate area of each input pin, taken from the
# kit's netlist of the macro.
set big_sram sky130_sram_2kbyte_1rw1r_32x512_8
set small_sram sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lefs [list $build/kit/$big_sram.lef $build/kit/$small_sram.lef]
set macro_libs [list $build/kit/$big_sram.lib $build/kit/$small_sram.lib]

# constraints
set func_sdc $repository/constraints/cittern_nav_func.sdc
set shift_sdc $repository/constraints/cittern_nav_shift.sdc

# floorplan
set utilization 0.46
set die_ratio 1.5
set side_margin 10.12
set top_margin_least 10.0

# the sram routing grid
set sram_grid 6.9
set sram_top_offset 0.8

# macros
set macro_halo 10.0
set data_channel_least 100.0
set back_gap_least 38.0

# A release that keeps an earlier outline gives its back gap here, and the search by utilization
# is left out. Zero searches, as releases 1.1 to 2.0 do.
set outline_back_gap 0.0

set end_gap_least 24.0
set filter_setback 250.0
set record_macros {
    ka_word0  {*u_ka_records*word0*}
    ka_word1  {*u_ka_records*word1*}
    ka_word2  {*u_ka_records*word2*}
    x_word0   {*u_x_records*word0*}
    x_word1   {*u_x_records*word1*}
    x_word2   {*u_x_records*word2*}
}
set history_macro {*u_filter*history*}
set state_macro {*u_filter*state*}

# pins
set pin_layer_west met3
set pin_layer_edge met2
set lane_pitch 5.44
set bus_pitch 5.44
set group_gap 40.0
set lane_inset 40.0
set exciter_pitch 10.12
set test_pitch 20.24
set test_start 60.0

# power
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6
set feed_length 10.0

# rows and taps
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# placement
set place_density 0.40

# The lane regions are sized from their cells before placement, and the repairs add to them, so
# they start at 35%.
set lane_region_density 0.35
set lane_region_reach 20.0

# scan
set core_chains 8
set scan_pairs {
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__sdfbbn_1
    sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__sdfbbn_2
}
set asynchronous_inputs {core_rst_n ka_lane_rst_n x_lane_rst_n}

# clock trees
set test_controls {scan_en scan_mode scan_in*}
set clock_ports {core_clk ka_lane_clk x_lane_clk scan_clk}
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_mux_master sky130_fd_sc_hd__mux2_8
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.3
set clock_max_slew 0.22
set clock_buffer_distance 500

# A release may move each lane tree's root buffer beside its lane clock mux once the tree is built.
set lane_roots_beside_mux 0

# Core clock tree. The trunk has 128 taps, and a trunk inverter drives at most 1,100 um of wire,
# or two arms of 300 um each. Leaf loads are in pF, and the wire estimate of the clusters takes
# 0.2 fF/um. The leaves and taps are made smaller only in the order of these lists.
set core_clock_mux u_core_clock_mux.u_mux
set core_trunk_inverter sky130_fd_sc_hd__clkinv_16
set core_tap_cell sky130_fd_sc_hd__clkbuf_16
set core_leaf_cell sky130_fd_sc_hd__clkbuf_16
set core_gate_cell sky130_fd_sc_hd__sdlclkp_4
set core_trunk_levels 7
set core_arm_most 1100.0
set core_node_wire_most 600.0
set core_leaf_load 0.09
set core_gated_leaf_load 0.035
set core_wire_capacitance 0.0002
set core_leaf_spacing_most 250.0
set core_leaf_small 0.25
set core_tap_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
set core_leaf_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set core_gate_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set core_match_tolerance 0.03
set core_match_guard 0.01

# Release 1.1 holds only the slew at the leaves' outputs to the tree's limit while it makes taps
# and leaves smaller. A grade may hold them to a tighter one, and each resized cell's own output
# to a limit in ns.
set core_match_slew $clock_max_slew
set core_match_own_slew 0.0

set scan_lane_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set lane_capture_flops {rise_half fall_half}

# Cells kept one site apart from their neighbours at every legalization, because the kit's conb_1
# and and2_0 break the npc spacing rule beside some cells.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# timing repair
set port_buffer sky130_fd_sc_hd__buf_4

# A release may give the six data pins of a lane a buffer of another size, which delays them alike.
# None does by default.
set lane_port_buffers {}
set setup_margin 0.2
set hold_margin 0.15

# Sign-off extracts a little more than the router's own extraction, so the last repairs aim 10%
# inside the slew and load limits.
set slew_margin 10

# routing
set route_adjustments {met1 0.2 met2 0.1 met3 0.2 met4 0.0}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_rounds 3
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set route_time_limit 3000

# cells the layout may not add
set dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dlclkp*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf*
}

# a speed grade's own settings, over these
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source [file join $repository $::env(GRADE_SETTINGS)]
}
