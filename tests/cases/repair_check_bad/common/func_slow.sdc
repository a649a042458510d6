current_design cittern_nav
create_clock -name core_clk -period 13.333000 [get_ports {core_clk}]
create_clock -name ka_lane_clk -period 16.666000 [get_ports {ka_lane_clk}]
create_clock -name x_lane_clk -period 16.666000 [get_ports {x_lane_clk}]
set_max_transition 0.500000 [current_design]
