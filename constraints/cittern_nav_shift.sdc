source [file join [file dirname [info script]] cittern_nav_common.sdc]

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.40 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Every clock mux selects the scan clock and every scan flop shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are stopped while the chains shift.
set_case_analysis 0 [get_ports {core_clk ka_lane_clk x_lane_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan ports, against the mean arrival of the scan clock at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset pins
set_input_delay -clock scan_clk 0.0 [get_ports {core_rst_n ka_lane_rst_n x_lane_rst_n}]

# The reset pins stay bounded while the reset synchronizers are held inactive.
set_max_delay 10 -ignore_clock_latency -from [get_ports {core_rst_n ka_lane_rst_n x_lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ka_lane_rst_n x_lane_rst_n}]

# The tester holds the functional inputs low while the chains shift.
set_case_analysis 0 [get_ports {ka_lane_data* x_lane_data* rec_ready reg_req reg_write reg_addr* reg_wdata*}]

# functional outputs
set_output_delay {*}$outside -max 10.0 [get_ports {rec_valid rec_last rec_data* reg_ack reg_rdata* exc_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rec_valid rec_last rec_data* reg_ack reg_rdata* exc_*}]
