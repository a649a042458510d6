source [file join [file dirname [info script]] cittern_nav_common.sdc]

# core clock
create_clock -name core_clk -period 11.111 [get_ports core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane clocks
create_clock -name ka_lane_clk -period 13.888 [get_ports ka_lane_clk]
create_clock -name x_lane_clk -period 13.888 [get_ports x_lane_clk]
set_clock_uncertainty -setup 0.35 [get_clocks {ka_lane_clk x_lane_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {ka_lane_clk x_lane_clk}]

# The clock muxes pass the functional clocks and the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock and the scan inputs are held low in functional use.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# lane data, both edges
foreach lane {ka x} {
    set data [get_ports ${lane}_lane_data*]
    set_input_delay -clock ${lane}_lane_clk -max 5.444 $data
    set_input_delay -clock ${lane}_lane_clk -min 1.5 $data
    set_input_delay -clock ${lane}_lane_clk -clock_fall -add_delay -max 5.444 $data
    set_input_delay -clock ${lane}_lane_clk -clock_fall -add_delay -min 1.5 $data
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# record stream
set_input_delay {*}$outside -max 5.3 [get_ports rec_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$outside -max 5.3 [get_ports {rec_valid rec_last rec_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rec_valid rec_last rec_data*}]

# register port
set_input_delay {*}$outside -max 6.7 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 6.7 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# exciter
set_output_delay {*}$outside -max 6.0 [get_ports exc_*]
set_output_delay {*}$outside -min 0.0 [get_ports exc_*]

# reset pins
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ka_lane_clk 0.0 [get_ports ka_lane_rst_n]
set_input_delay -clock x_lane_clk 0.0 [get_ports x_lane_rst_n]

# The reset pins are asynchronous and reach only synchronizers, so they are bounded as crossings
# and not timed against a clock edge.
set_max_delay 10 -ignore_clock_latency -from [get_ports {core_rst_n ka_lane_rst_n x_lane_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ka_lane_rst_n x_lane_rst_n}]

# Each scan output is driven by the last flop of its chain, so in functional use it is timed on
# that chain's clock with the exciter's budget: chains 0 to 7 on the core clock, 8 on the Ka lane
# and 9 on the X lane.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -max 6.0 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs
set ka_outside [at_mean_arrival ka_lane_clk]
set_output_delay {*}$ka_outside -max 6.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ka_outside -min 0.0 [get_ports {scan_out[8]}]
set x_outside [at_mean_arrival x_lane_clk]
set_output_delay {*}$x_outside -max 6.0 [get_ports {scan_out[9]}]
set_output_delay {*}$x_outside -min 0.0 [get_ports {scan_out[9]}]

# sample FIFO crossings
foreach lane {ka x} {
    set fifo u_${lane}_fifo

    # The Gray pointers change one bit per step, so each bus is bounded to its first synchronizer
    # stage and not timed against either clock. The bound keeps the skew between its bits under
    # one period of the capturing clock.
    set_max_delay 10 -ignore_clock_latency -from [get_cells $fifo.write_gray*] -to [get_pins $fifo.u_write_gray_sync.first_stage*/D]
    set_false_path -hold -from [get_cells $fifo.write_gray*] -to [get_pins $fifo.u_write_gray_sync.first_stage*/D]
    set_max_delay 10 -ignore_clock_latency -from [get_cells $fifo.read_gray*] -to [get_pins $fifo.u_read_gray_sync.first_stage*/D]
    set_false_path -hold -from [get_cells $fifo.read_gray*] -to [get_pins $fifo.u_read_gray_sync.first_stage*/D]

    # The overflow and break toggles are levels read through a dual-flop synchronizer, so they
    # are bounded like the pointers.
    set_max_delay 10 -ignore_clock_latency -from [get_cells "$fifo.overflow_toggle* $fifo.break_toggle*"] -to [get_pins $fifo.u_event_sync.first_stage*/D]
    set_false_path -hold -from [get_cells "$fifo.overflow_toggle* $fifo.break_toggle*"] -to [get_pins $fifo.u_event_sync.first_stage*/D]

    # The lane side's reset release reaches the core side as a level through a dual-flop
    # synchronizer, so it is bounded like the toggles.
    set_max_delay 10 -ignore_clock_latency -from [get_cells u_${lane}_reset_sync.second_stage*] -to [get_pins $fifo.u_lane_ready_sync.first_stage*/D]
    set_false_path -hold -from [get_cells u_${lane}_reset_sync.second_stage*] -to [get_pins $fifo.u_lane_ready_sync.first_stage*/D]

    # A FIFO word is written in the lane cycle that moves the write pointer, and the core side reads
    # it no sooner than three core cycles later, once the pointer has passed its synchronizer. The
    # word is bounded so that it settles well within that time.
    set_max_delay 10 -ignore_clock_latency -from [get_cells $fifo.storage*] -to [get_pins $fifo.read_data*/D]
    set_false_path -hold -from [get_cells $fifo.storage*] -to [get_pins $fifo.read_data*/D]
}
