Clock trees
===========

The clock tree stage was run four times on the placed design of run p8 (42 correlators), with
the skew of the tree builder bounded at 0.3 ns. Insertion is given as the builder estimates it at
ss_100C_1v60 from the placement, without derates. Slack is taken after the repair that follows the
tree, at the slow corner.

=== ======================================= ================== ========== ============= ============
Run Tree settings                           core_clk insertion Lane trees core_clk WNS   Kept
=== ======================================= ================== ========== ============= ============
c1  muxes as synthesized (``mux2_1``),      4.29 to 4.51 ns    1.76 to    -0.135 ns     no
    slew aim 0.5 ns, clkbuf 4, 8 and 16                        2.76 ns
c2  as c1, clock gates copied to the leaves 4.86 to 5.06 ns    1.88 to    -0.826 ns     no
                                                               2.41 ns    before repair
c3  muxes sized to ``mux2_8``, slew aim     3.77 to 3.89 ns    1.17 to    +0.136 ns     yes
    0.25 ns, clkbuf 8 and 16                                   1.52 ns
c4  as c3, slew aim 0.18 ns                 3.84 to 4.11 ns    1.34 to    +0.135 ns     no
                                                               1.70 ns
=== ======================================= ================== ========== ============= ============

In c1 each clock mux of the wrappers, the smallest size of the kit, drove the root of its tree
over a long wire, and the tree was built of stages with slews of 0.3 to 0.45 ns. Each level then
cost 0.43 to 0.66 ns at the slow corner:

.. code-block:: text

     1    0.028    0.399    0.493    0.743 ^ u_core_clock_mux.u_mux/X (sky130_fd_sc_hd__mux2_1)
     1    0.120    0.208    0.500    1.243 ^ clkbuf_0__000513_/X (sky130_fd_sc_hd__clkbuf_16)
     3    0.097    0.452    0.636    1.879 ^ clkbuf_2_0_0__000513_/X (sky130_fd_sc_hd__clkbuf_4)
     1    0.125    0.340    0.631    2.510 ^ clkbuf_3_2_0__000513_/X (sky130_fd_sc_hd__clkbuf_8)

The three clock gates each feed 1,088 to 1,429 registers spread over their unit, so a tree of
several levels stands behind each gate. Copying the gates toward the leaves (c2) made only five
copies and lengthened the tree. The clock muxes are therefore sized up before the tree is built,
and the tree is built of the two largest clock buffers at a slew aim of 0.25 ns (c3). A sharper
aim (c4) added levels and lengthened the tree again.

Run c3 is kept. In the final design (run r9), with the tie cells and port buffers of the sign-off fixes in
``routing.rst``, the builder estimates the core clock tree at 3.64 to 3.78 ns. After routing and
the ECO stages, with parasitics extracted by the kit's max rules at the slow corner and its min
rules at the fast corner and the 5% derates of the constraints, the trees measure as below. The
core clock's figures are those of its rising edge, on which every core register captures, and the
lane clocks' run over both edges. Skew is the largest spread among the sinks of one edge.

=============== ====== ==================== ===================== ========= ==============================
Clock           Corner Insertion, min (ns)  Insertion, max (ns)   Skew (ns) Limit
=============== ====== ==================== ===================== ========= ==============================
``core_clk``    ss     3.358                3.935                 0.577     3.5 ns insertion, 0.6 ns skew
``core_clk``    ff     1.225                1.460                 0.235
``ka_lane_clk`` ss     1.115                1.528                 0.194     3.0 ns insertion
``ka_lane_clk`` ff     0.401                0.530                 0.068
``x_lane_clk``  ss     1.138                1.605                 0.173     3.0 ns insertion
``x_lane_clk``  ff     0.430                0.559                 0.061
=============== ====== ==================== ===================== ========= ==============================

The core clock misses its insertion limit of 3.5 ns by 0.44 ns at the slow corner, and its skew
of 0.577 ns over all registers leaves almost nothing of the 0.6 ns limit. The earliest sink is a
filter macro's clock pin, so the macros hang on the register tree and no macro tree has to be
taken apart. Each clock gate stands about 2 ns into the tree, above a thousand or more
registers, and not at the leaves as planned. Every setup and hold check passes after routing.

Lane capture
------------

Synthesis built each lane's six falling-edge capture flops (``fall_half``) from rising-edge flops
(``sky130_fd_sc_hd__dfxtp_4``) with an ``inv_1`` on their clock. The inverter puts those six flops
0.24 ns later than the six rising-edge flops at the slow corner and 0.05 ns later at the fast one.
The kit's ``sky130_fd_sc_hd__dfrtn_1``, with its reset tied inactive, can serve instead, and its
scan twin ``sky130_fd_sc_hd__sdfrtn_1`` is already in the scan pairs of ``flow/settings.tcl``.
The RTL and synthesis were left as they are, since the spread stays within its limit:

======= ====== ============================= ============== =========
Lane    Corner d - L over the 12 flops (ns)  Spread (ns)    Limit
======= ====== ============================= ============== =========
Ka      ss     -0.780 to -0.455              0.325          0.6 ns
Ka      ff     -0.275 to -0.193              0.082
X       ss     -0.748 to -0.625              0.122
X       ff     -0.261 to -0.252              0.009
======= ====== ============================= ============== =========

``build/eco/lane_capture.rpt`` lists every capture flop with its data delay from the pin, its
clock insertion, and its setup and hold slack. The least setup slack of a capture flop is
+1.146 ns (Ka lane) and the least hold slack +0.730 ns (both lanes), both at the slow corner.

These figures come from the flow's own extraction. The sign-off command extracts again and times
the clocks itself (``routing.rst``). Not checked here: the Gray pointer skew.
