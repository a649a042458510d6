# the outline of releases 1.1 and 1.2, which this release keeps
set outline_back_gap 135.46

# This release's first layout held the X lane's falling-edge capture flops at -0.075 ns at ss, with
# their clock 1.673 ns from the pin against 1.489 ns on the Ka lane. The lane tree roots go beside
# their clock muxes and the data pins get buf_2, the choice of release 2.1 for its lanes.
set lane_roots_beside_mux 1
set lane_port_buffers {ka sky130_fd_sc_hd__buf_2 x sky130_fd_sc_hd__buf_2}

# The second layout's delay matching made tap 47 smaller, and it drove its leaves at 0.560 ns at ss
# against the 0.5 ns limit. Every resized tap and leaf keeps its own output within 0.4 ns, as in
# the 90 MHz grade.
set core_match_own_slew 0.4

# With the leaves held to the tree's 0.5 ns at ss, sign-off read 151.24 ps at tt on three registers of the
# third Ka record word's read data against 150 ps (run r27). The leaves are held to 0.20 ns, as in the
# 90 MHz grade.
set core_match_slew 0.20
