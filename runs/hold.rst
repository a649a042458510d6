Lane capture hold
=================

The least hold slack of run r11 is +0.024 ns, in functional mode at ss_100C_1v60, on the Ka lane
capture flop that takes ``ka_lane_data[0]`` on the falling edge. The next three are the other Ka
falling-edge flops (+0.074, +0.103 and +0.194 ns). The fast corner's least hold slack is
+0.168 ns, into the second stage of a Ka FIFO pointer synchronizer, and the X lane's least at ss
is +0.419 ns.

.. code-block:: text

   Startpoint: ka_lane_data[0] (input port clocked by ka_lane_clk)
   Endpoint: u_ka_capture.fall_half[0]$_DFF_NP0_
                                 1.5000    9.8330 ^ input external delay
        21.3970    0.1141    0.0793    9.9123 ^ ka_lane_data[0] (in)
        25.9547    0.1307    0.2610   10.1732 ^ ka_lane_data_0__input36276/X (sky130_fd_sc_hd__buf_4)
                   0.1308    0.0025   10.1758 ^ u_ka_capture.fall_half[0]$_DFF_NP0_/D (sky130_fd_sc_hd__sdfrtn_1)
        33.8713    0.1016    0.0949    8.4279 v ka_lane_clk (in)
         7.6023    0.0458    0.2696    8.6976 v clkbuf_0_ka_lane_clk/X (sky130_fd_sc_hd__clkbuf_16)
       119.4593    0.2423    0.7860    9.4836 v u_ka_lane_clock_mux.u_mux/X (sky130_fd_sc_hd__mux2_8)
        23.1800    0.0603    0.3655    9.8491 v clkbuf_3_2__f__000516_/X (sky130_fd_sc_hd__clkbuf_16)
        37.0739    0.0745    0.2853   10.1344 v clkbuf_leaf_9__000516_/X (sky130_fd_sc_hd__clkbuf_8)
                              0.0500   10.1885   clock uncertainty
                             -0.0372   10.1514   library hold time
                                        0.0244   slack (MET)

Why it is thin
--------------

The lane is center-aligned, and data is held for only 1.5 ns after each clock edge at the pins.
With a data delay d from the pin to the flop and a clock insertion L, the hold slack is
1.5 + d - L less the 50 ps uncertainty and the flop's hold time. Here d is 0.343 ns (one input
buffer) and L is 1.806 ns, so only 24 ps remain. The slow corner binds, not the fast one, because
the clock passes five cells (the root buffer, the clock mux and two tree buffers) and the data one,
so L grows faster than d as the cells slow down. At ff the flow gives the same flop +0.93 ns.

The Ka tree of r11 had one level more than the X tree (a ``clkbuf_16`` of 0.366 ns between the mux
and the leaf buffer), which is the whole difference between the two lanes. That tree was built in
the overfull Ka region of r11 (Global route congestion, section Cause). The falling edge is the
worse one, because the ``mux2_8`` takes 0.786 ns to fall and 0.46 ns to rise into the same load.
Setup on the same flops has +1.69 ns at ss, so the capture window sits about 0.8 ns off its
centre, toward hold.

Hold repair cannot act on these paths, and must not. The lane data nets are kept from repair, so
that no delay cell goes on a capture path, and the repair's hold margin (0.15 ns) therefore does
not reach them. A larger margin would only add buffers on core paths, whose least hold at sign-off
was already +0.168 ns at ff. The hold margin is left as it is.

Effect of the lane regions
--------------------------

With the lane regions sized for 35% (run g4, commit ``879925c``), both lane trees have one level
below the mux, and the same path has 0.255 ns at ss after the ECO, on the flow's own extraction:

.. code-block:: text

   0.264    8.678 v clkbuf_0_ka_lane_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.775    9.453 v u_ka_lane_clock_mux.u_mux/X (sky130_fd_sc_hd__mux2_8)
   0.377    9.829 v clkbuf_leaf_7__000516_/X (sky130_fd_sc_hd__clkbuf_16)
            0.255   slack (MET)

================================= =============== ===============
Figure, ss_100C_1v60 unless named r11             g4
================================= =============== ===============
Ka lane hold WNS                  +0.028 ns       +0.255 ns
X lane hold WNS                   +0.424 ns       +0.297 ns
Ka lane setup WNS                 +1.397 ns       +1.353 ns
Ka ``fall_half[0]`` d, L          0.311, 1.620 ns 0.287, 1.360 ns
lane spread Ka, X                 0.292, 0.150 ns 0.167, 0.146 ns
core_clk hold WNS, ff             +0.175 ns       +0.177 ns
================================= =============== ===============

Both columns are the flow's figures after the ECO (``eco/eco_slack.rpt`` and
``eco/lane_capture.rpt``), where the lane report takes L from the setup path.

The sign-off command's slack check (``signoff run --only slack``) on the final DEF of g4, with its
own extraction, agrees:

========================== ============== ==============
Sign-off hold WNS          r11            g4
========================== ============== ==============
func, ss_100C_1v60         +0.024 ns      +0.244 ns
func, tt_025C_1v80         +0.306 ns      +0.251 ns
func, ff_n40C_1v95         +0.168 ns      +0.161 ns
shift, ss_100C_1v60        +0.700 ns      +0.700 ns
shift, ff_n40C_1v95        +0.168 ns      +0.156 ns
========================== ============== ==============

At ss the least hold of g4 is again ``u_ka_capture.fall_half[0]``, now +0.244 ns, so every corner
keeps at least 0.15 ns of hold slack with the 50 ps uncertainty. Setup at ss fell from +0.750 ns to
+0.494 ns (``u_ka.u_range_correlators.carries[13]``), within the spread between placements.

What is open
------------

The lane hold at ss still rests on how many levels the tree builder gives a lane, which no
setting bounds. The root buffer between each lane clock pin and its mux costs 0.264 ns at ss, and
the core clock pin already drives its mux without one. Leaving it out on both lane clocks would
move about 0.25 ns from the lane setup slack to the hold slack. That change belongs to the clock
tree stage and is not made here.
