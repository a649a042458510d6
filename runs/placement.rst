Placement at 42 and 77 correlators
==================================

The full flow was run from synthesis to detailed placement at both ends of the range of
``RANGE_CORRELATORS``, on the same RTL, with every check of ``make ci``. The early sign-off run
was made at 42 correlators only, since the project had no ``design.json`` when the run at 77 was
made. The floorplan follows the cell area, so each value gets its own outline.

======================================== ======================= =======================
Figure                                   42 correlators          77 correlators
======================================== ======================= =======================
synthesized cells                        65,911                  76,898
synthesized cell area                    701,758 um2             835,586 um2
back gap of the record column            135.46 um               169.96 um
die                                      2064.94 x 3097.41 um    2110.48 x 3165.72 um
starting utilization                     45.85%                  45.92%
placed utilization                       51%                     51%
scan flops                               13,501                  15,873
core chains                              1629 to 1630 flops      1926 to 1927 flops
lane chains                              231 flops each          231 flops each
core_clk setup WNS, TNS                  -0.032 ns, -0.049 ns    -0.202 ns, -0.606 ns
core_clk hold WNS                        +0.172 ns               +0.172 ns
ka_lane_clk setup WNS                    +0.229 ns               +0.085 ns
x_lane_clk setup WNS                     +0.194 ns               +0.311 ns
lane clocks hold WNS                     +0.717 ns               +0.718 ns
scan_clk setup, hold WNS (shift mode)    +6.193 ns, +0.480 ns    +6.237 ns, +0.553 ns
trial global route, tightest area        116%                    120%
repair buffers, resized cells            1486, 625               1322, 730
equivalence with the RTL                 equivalent              equivalent
floorplan check                          pass                    pass
======================================== ======================= =======================

Timing is taken at ss_100C_1v60 with ideal clocks, the setup uncertainty of each clock and the 5%
derates (10% on the macros), with scan flops and clock gates in place. Both layouts meet the aim
of -0.67 ns on the core clock after placement.

The worst core path at 77 correlators runs through a correlator's accumulation, a ripple of 17
full adders of about 0.9 ns each:

.. code-block:: text

   Startpoint: u_x.u_range_correlators.quadrature_negated[0]$_DFF_P_
   Endpoint: u_x.u_range_correlators.lows[62][15]$_DFF_P_
        1    0.002    0.128    0.833    2.507 v _095889_/COUT (sky130_fd_sc_hd__fa_1)
        ...
        1    0.003    0.145    1.047   12.256 v _120727_/SUM (sky130_fd_sc_hd__fa_1)
                                     -0.202   slack (VIOLATED)

At 42 correlators the worst path is the 64-bit range rate accumulator of the Ka
``observables``, from ``u_ka.u_observables.range_rate[1]`` to ``range_rate[52]``, at
-0.032 ns. Neither is far from the clock, and neither needs a change of the RTL at this stage.
The lane inputs meet setup against the ideal lane clock because the capture flops stand in their
corner regions, next to the pins.

Not checked here: clock tree, routing, extraction, the fast corner, the lane data-minus-clock
spread, the Gray bus skew and the full sign-off run. The trial global route changes nothing and
gives no DRC count.
