current_design cittern_nav
create_clock -name scan_clk -period 40.000000 [get_ports {scan_clk}]
set_max_transition 0.500000 [current_design]
