Integration notes
=================

Cittern-NAV is delivered to the transponder's top level as one hardened block, ``cittern_nav``, on sky130hd. It
contains no further partition, so the block is timed flat inside, and its own static IR drop is its share of the 3%
per rail. Two grades are delivered. Release 1.3 runs the core at 75 MHz and the lanes at 60 MHz, and release 2.3 runs
the core at 90 MHz and the lanes at 72 MHz. They are releases 1.2 and 2.1 with the RTL fixes that the specification
describes, each laid out again from synthesis, and their pins, outline, port budgets, resets, register map and test
ports are those of releases 1.2 and 2.1. Only release 2.3 has clock gates.

======= ======= ========================= ====================================== ======================================
Grade   Release Core and lane periods     Views                                  Folder of the views
======= ======= ========================= ====================================== ======================================
75 MHz  1.3     13.333 ns, 16.666 ns      ``make handoff RELEASE=1.3``           ``build/fixes_75mhz/handoff/``
90 MHz  2.3     11.111 ns, 13.888 ns      ``make handoff``                       ``build/fixes_90mhz/handoff/``
======= ======= ========================= ====================================== ======================================

Releases 1.3 and 2.3 are signed off by run r33 (``make signoff`` on a clean clone of commit ``69e46ac``). The sign-off figures of both layouts, their lane windows and NCO paths are in the run record *Releases
1.3 and 2.3: the RTL fixes*. The detailed figures of a layout in these notes come from the signed-off layouts before
them. The sections on the 90 MHz grade give those of releases 2.0 and 2.1, and
the sections from *Views* on those of release 1.2, from the release run r15 (``make signoff`` on a clean clone of
commit ``1dd41a6``) unless they say otherwise. The ECO of release 1.2 holds every cell of release 1.1 in place, its
ports, pins, outline and clock tree, and adds 20 flops on free core clock leaves, so its lane and pin figures are those
of release 1.1 and the core clock reaches 20 sinks more. The lane reports of the new layouts are written with their
views. Paths through an SRAM rest on the macros' typical-only timing model, so their figures are estimates.

The 90 MHz grade
----------------

The 90 MHz grade runs every functional clock 1.2 times faster than the 75 MHz grade. Its pins, pin order, outline
(2064.94 um by 3097.41 um), macro places, power grid, resets, registers and test ports are those of the 75 MHz grade,
and so is every budget in nanoseconds. Only the clock periods, the lane input delay and the figures of the layout
differ. The figures below are from release 2.0, the grade without clock gates, in the release run r17.

============ ========== ============== ======= ========================== ==========================
Clock        Period     Uncertainty    Edge    Insertion at ss (skew)     Insertion at ff (skew)
============ ========== ============== ======= ========================== ==========================
core_clk     11.111 ns  0.40, 0.05 ns  rising  2.791 to 3.253 ns (0.462)  1.072 to 1.252 ns (0.180)
ka_lane_clk  13.888 ns  0.35, 0.05 ns  rising  1.234 to 1.307 ns (0.073)  0.459 to 0.489 ns (0.030)
ka_lane_clk  13.888 ns  0.35, 0.05 ns  falling 1.549 to 1.606 ns (0.057)  0.537 to 0.559 ns (0.022)
x_lane_clk   13.888 ns  0.35, 0.05 ns  rising  1.305 to 1.336 ns (0.031)  0.480 to 0.500 ns (0.020)
x_lane_clk   13.888 ns  0.35, 0.05 ns  falling 1.589 to 1.634 ns (0.046)  0.543 to 0.569 ns (0.025)
============ ========== ============== ======= ========================== ==========================

With the 5% derates the core clock arrives from 2.652 to 3.416 ns at ss (0.764 ns of skew) and from 1.018 to 1.315 ns
at ff. The lane data must be valid 1.5 ns before and after every lane clock edge at the pins, so its input delay is
1.5 ns to 5.444 ns against the preceding opposite edge, and the capture window is the one of the 75 MHz grade.

=================== =================================================== ========= =============== =================
Interface           Ports                                               Direction Budget outside  Left in the block
=================== =================================================== ========= =============== =================
record stream       ``rec_ready``, ``rec_valid``, ``rec_last``,         both      5.3 ns          5.411 ns
                    ``rec_data[31:0]``
register port       ``reg_req``, ``reg_write``, ``reg_addr[7:0]``,      both      6.7 ns          4.011 ns
                    ``reg_wdata[31:0]``, ``reg_ack``,
                    ``reg_rdata[31:0]``
exciter             ``exc_ka_*``, ``exc_x_*``                           out       6.0 ns          4.711 ns
=================== =================================================== ========= =============== =================

The budgets count from the mean arrival of the core clock at the block's registers, as in the 75 MHz grade, and what
is left in the block is the 11.111 ns period less the budget and the 0.4 ns uncertainty.

The lane windows and the Gray bus figures come from the hand-off of run h2, on the same layout.

==== ====== ============ =========== ================
Lane Corner Setup window Hold window Spread of d - L
==== ====== ============ =========== ================
Ka   ss     1.321 ns     0.153 ns    0.280 ns
Ka   ff     1.297 ns     0.977 ns    0.059 ns
X    ss     1.369 ns     0.103 ns    0.269 ns
X    ff     1.311 ns     0.967 ns    0.051 ns
==== ====== ============ =========== ================

With the assumed ``buf_4`` driving the pin, sign-off found mean arrivals of 3.088 and 1.211 ns for the core clock and
1.301 and 0.492 ns (Ka) and 1.338 and 0.502 ns (X) at ss and ff for the lane clocks. The workload at tt takes 164.9 mW, and the static IR drop is 0.202% at
worst, each SRAM taken at 4 mW (estimates, as for release 1.2).

The Gray pointer buses reach their first synchronizer stage within 2.653 ns at ss, with 0.507 ns of skew at most,
against the limits of 10 ns and 3 ns.

Releases 2.1 and 2.3
--------------------

Releases 2.1 and 2.3 are the 90 MHz grade with clock gates, laid out again from synthesis on the grade's outline, pins
and macro places, with the same clocks, budgets, registers and test ports. For the top level they differ from release
2.0 in three ways:

* The port 1 clock ``clk1`` of every SRAM is tied low, and each macro's port 0 clock passes a gate that opens only in a
  cycle that reads or writes it. ``csb0`` is held high while ``scan_en`` is high, so a scan shift leaves the macro
  contents unchanged.
* Nine more gates take the channel configuration, the observables' prediction and results, the record windows and
  the filter's update results off the free clock. The registers and every port's behaviour are unchanged.
* The data pins of both lanes are buffered by a ``buf_2`` each, in place of the ``buf_4``, and each lane tree's root
  buffer sits beside its clock mux at the west edge.

Release 1.3 has the lane buffers and roots of the third point as well. The figures below are those of release 2.1, from
the release run r20 and the sign-off run r21.

The core clock arrives within 3.093 ns at ss at nominal delays with 0.351 ns of skew, and its mean arrival is 2.967 ns
at ss and 1.171 ns at ff. The lane clocks' mean arrivals are 1.296 ns (Ka) and 1.317 ns (X) at ss and 0.488 ns and
0.499 ns at ff. The lane windows at ss are 1.320 ns of setup and 0.170 ns of hold for Ka and 1.301 ns and 0.159 ns for
X, with a spread of 0.309 ns at most. The Gray buses reach their first synchronizer stage within 2.686 ns with
0.789 ns of skew. The workload at tt takes 108.9 mW (estimate), of which 75.5 mW in the standard cells and 33.5 mW in
the SRAMs, and the static IR drop is 0.134% at worst.

Views
-----

``make handoff`` builds the views of a grade as the table at the top gives, and ``make handoff-check``, with the same
``RELEASE``, reads each of them back, as the run record *Hand-off views* describes. ``make signoff`` builds the views of
both grades and reads back those of release 2.3. The files are the same for every release. The views of the earlier
releases are built with ``RELEASE=2.1`` (``build/grade_low_power/handoff/``), ``RELEASE=2.0``
(``build/grade_90mhz/handoff/``), ``RELEASE=1.2`` (``build/lane_format/handoff/``) or ``RELEASE=1.1``
(``build/handoff/``).

=============== ================================ =======================================================================
View            Files                            Contents
=============== ================================ =======================================================================
layout          ``cittern_nav.gds``              merged with the kit's cells and the SRAM layouts, pins drawn on
                                                 datatypes 16 and 20
abstract        ``cittern_nav.lef``              signal pins on met2 and met3, obstructions on li1 to met4 over the
                                                 whole die and on met5 between the supply pins, supply pins at the met5
                                                 strap ends
timing          ``cittern_nav_slow.lib``,        functional mode at ss_100C_1v60 and ff_n40C_1v95, one corner a
                ``cittern_nav_fast.lib``         session
shift timing    ``cittern_nav_shift_slow.lib``,  shift mode at ss_100C_1v60 and ff_n40C_1v95, one corner a session
                ``cittern_nav_shift_fast.lib``
parasitics      ``cittern_nav_slow.spef``,       sign-off's extraction of the final DEF, with the kit's max
                ``cittern_nav_fast.spef``        and min rules
netlist         ``cittern_nav.v``                routed and scan stitched, without taps and fill
netlist for LVS ``cittern_nav_physical.v``       with taps, fill, diodes and supply pins
constraints     ``cittern_nav_func.sdc``,        both modes and their common part
                ``cittern_nav_shift.sdc``,
                ``cittern_nav_common.sdc``
lane report     ``lane_report.rpt``              capture flops and Gray pointer buses at ss and ff
=============== ================================ =======================================================================

The SPEF of each corner is extracted as sign-off extracts the layout, with the same extractor, rules and model
index. On release 2.0 it equals sign-off's own file net for net at both corners, and timed with the kit's Liberty and
the block's constraints it gives sign-off's slack (+0.691 ns of setup at ss). Hand-offs built before run h2 carried
the router's own extraction, which reads about 0.3 fF more on each pin of a net. Timed with sign-off's timer, their
SPEF gave release 2.0's worst setup 0.162 ns lower (+0.529 ns).

The timing views are written from the hand-off SPEF of their corner. Their checks already carry the 5% derates of the
constraints but not the clock uncertainty, and their output arcs are nominal. The top level therefore adds its clock
uncertainty to the checks and its derates to the output arcs alone. Each output pin carries the capacitance of its net inside the block, which the top level's timer adds
to its own load. The views hold the insertion of each clock tree, so they must be timed with propagated clocks, or
every output comes early by the insertion. The views leave out the board's drivers and loads and the exceptions that
end inside the block.

The shift views hold the arcs of ``scan_clk`` alone. The core chains' inputs ``scan_in[0:7]`` are checked against its
rising edge and the lane chains' inputs ``scan_in[8]`` and ``scan_in[9]`` against its falling edge, and every output,
the functional ones included, is launched on its rising edge. The functional clocks and inputs, which are held low
while the chains shift, have no arcs, and of the reset pins only ``ka_lane_rst_n`` and ``x_lane_rst_n`` have a setup
check. The late output arcs of every view come out a few picoseconds later than the block's own timing, up to 6.2 ps
(``scan_out[9]`` in the shift view at ss) in r15 and 10.1 ps on an earlier layout, while the checks and the early
output arcs agree within 1 ps.

The constraints are the block's own, with each port budget pinned to the register whose clock arrival lies nearest
the mean on this layout. The top level reads them with ``::clock_tree_built`` set to 1, which propagates the clocks, and with
``::timing_view`` set to 1, which leaves out the board's drivers and loads. The timing views of both modes were
written with the same two settings.

Pins
----

Every wide interface enters on the west edge, the exciter outputs leave on the north edge, and the test pins stand in
the west half of the south edge. West pins are given by their centre's height above the die's south edge, in pin order
from north to south, and north and south pins by their distance from the west edge. The die is 2064.94 um by
3097.41 um. The flow places the pins from the die size, so every release on this outline has the same pin map.

.. include:: pin_map.rst

Digitizer lanes
---------------

Each lane is a forwarded clock and six data pins, double data rate and centre aligned. The data must be valid from
1.5 ns before to 1.5 ns after every edge at the block's pins, and the lane clock runs at up to 72 MHz. After a reset
each channel takes bits 11:6 of a sample on a rising edge of the lane clock and bits 5:0 on the falling edge after it.
From release 1.2, bits 4 (``FALLING_START``) and 5 (``UPPER_SECOND``) of the channel's ``CONTROL`` register select
any of the four arrangements of a sample's halves on the lane, so the order that the digitizer uses can be set by
software without a change of the block. The interface description gives the four formats, and the specification of
the channel the first sample after a reset or a change of format and what a lane reset or a stop of the lane clock
does in each. Software should set the format while ``ENABLE`` is 0. In a falling-start format the lane clock must
give one full cycle more after the last sample of a burst, and a digitizer that starts each burst afresh must hold
the lane reset across the stop of its clock.

The capture flops stand at the lane pins, so what the top level adds between a lane's clock and its data comes
straight out of the window that is left. The setup and hold windows below are the least slacks over the 12 capture
flops of release 1.2, with each pin driven by a ``sky130_fd_sc_hd__buf_4`` as the constraints assume. The top level
must keep its own skew from a lane's clock to its data within them, and the Ka hold window at ss is the tightest.
Release 1.3 has the lane data buffers and tree roots of release 2.1, whose windows the section on releases 2.1 and 2.3
gives, and its own windows are in the lane report of its views.

==== ====== ============ ============ ================ ======================
Lane Corner Setup window Hold window  Spread of d - L  Limit of the spread
==== ====== ============ ============ ================ ======================
Ka   ss     1.329 ns     0.128 ns     0.279 ns         0.6 ns
Ka   ff     1.300 ns     0.972 ns     0.055 ns         0.6 ns
X    ss     1.347 ns     0.139 ns     0.280 ns         0.6 ns
X    ff     1.303 ns     0.974 ns     0.062 ns         0.6 ns
==== ====== ============ ============ ================ ======================

The lane report lists every capture flop. Some of its Ka rows at ss, from run r13 of release 1.1 (commit ``00f5d6b``), are below; the
ECO keeps the lane capture, and run r15 gives the same windows and spreads.
Bit 5 of the rising half sets the setup window, and bit 0 of the falling half sets the hold window.

.. code-block:: text

   flop                                   pin                      d       L     d-L   setup    hold
   u_ka_capture.rise_half[0]$_DFF_PP0_    ka_lane_data[0]      0.293   1.235  -0.942   1.401   0.577
   u_ka_capture.rise_half[4]$_DFF_PP0_    ka_lane_data[4]      0.310   1.226  -0.917   1.357   0.634
   u_ka_capture.rise_half[5]$_DFF_PP0_    ka_lane_data[5]      0.315   1.226  -0.911   1.329   0.677
   u_ka_capture.fall_half[0]$_DFF_NP0_    ka_lane_data[0]      0.293   1.483  -1.190   1.590   0.128
   window ka slow setup 1.329 hold 0.128 ns pass
   spread ka slow 0.279 ns, limit 0.600 pass

Each sample FIFO carries its Gray pointers between the lane and core clocks. Delay runs from the launching flop's
clock pin to the first synchronizer stage, and skew is the spread of the bits' arrivals with the clock latencies of
both ends.

============================ ============= ============= ============= =============
Bus                          Delay at ss   Skew at ss    Delay at ff   Skew at ff
============================ ============= ============= ============= =============
``u_ka_fifo.write_gray``     2.670 ns      0.179 ns      0.927 ns      0.141 ns
``u_ka_fifo.read_gray``      1.771 ns      0.090 ns      0.616 ns      0.094 ns
``u_x_fifo.write_gray``      2.692 ns      0.206 ns      0.927 ns      0.143 ns
``u_x_fifo.read_gray``       1.143 ns      0.109 ns      0.354 ns      0.028 ns
============================ ============= ============= ============= =============

The limits are 10 ns of delay and 3 ns of skew. These figures and the lane windows above come from the hand-off SPEF,
one corner a session. ``make targets`` on the flow's own extraction of the same layout gives the same worst delay and
skew (2.692 ns and 0.206 ns).

Core clock ports
----------------

The record stream, the register port and the exciter outputs are timed on ``core_clk``. Their budgets count from the
mean clock arrival at the block's registers, 3.962 ns after the edge at the ``core_clk`` pin at ss and 1.489 ns at ff.
The top level must therefore clock the logic on the other side of these ports at that mean arrival. Every minimum
delay is 0 ns, so an input may change from the mean arrival on, and an output holds until then.

=================== =================================================== ========= =============== ===============
Interface           Ports                                               Direction Budget outside  Clock period
=================== =================================================== ========= =============== ===============
record stream       ``rec_ready``                                       in        5.3 ns          13.333 ns
record stream       ``rec_valid``, ``rec_last``, ``rec_data[31:0]``     out       5.3 ns          13.333 ns
register port       ``reg_req``, ``reg_write``, ``reg_addr[7:0]``,      in        6.7 ns          13.333 ns
                    ``reg_wdata[31:0]``
register port       ``reg_ack``, ``reg_rdata[31:0]``                    out       6.7 ns          13.333 ns
exciter             ``exc_ka_*``, ``exc_x_*``                           out       6.0 ns          13.333 ns
=================== =================================================== ========= =============== ===============

The exciter outputs are driven from registers at the north edge. After a break in a channel's samples, its three
outputs are low until samples return and the lock detectors assert again.

Clocks
------

The three functional clocks are asynchronous to each other and to the top level's other clocks. Each enters through a
multiplexer beside its pin, which selects ``scan_clk`` while ``scan_mode`` is high.

============ ========== ============== ======= ========================== ==========================
Clock        Period     Uncertainty    Edge    Insertion at ss (skew)     Insertion at ff (skew)
============ ========== ============== ======= ========================== ==========================
core_clk     13.333 ns  0.40, 0.05 ns  rising  2.829 to 3.190 ns (0.360)  1.095 to 1.220 ns (0.124)
ka_lane_clk  16.666 ns  0.35, 0.05 ns  rising  1.264 to 1.301 ns (0.036)  0.468 to 0.489 ns (0.020)
ka_lane_clk  16.666 ns  0.35, 0.05 ns  falling 1.561 to 1.599 ns (0.038)  0.538 to 0.558 ns (0.019)
x_lane_clk   16.666 ns  0.35, 0.05 ns  rising  1.262 to 1.306 ns (0.044)  0.468 to 0.488 ns (0.021)
x_lane_clk   16.666 ns  0.35, 0.05 ns  falling 1.575 to 1.609 ns (0.034)  0.544 to 0.560 ns (0.016)
============ ========== ============== ======= ========================== ==========================

The uncertainty is given for setup and hold. Insertion runs from an ideal edge at the pin to the registers and macros
at nominal delay, as ``make targets`` measured it on the layout of release 1.2. With the 5% derates of the constraints the
core clock arrives from 2.688 to 3.349 ns at ss (0.661 ns of skew) and from 1.041 to 1.281 ns at ff (0.240 ns), where
the skew is the latest late arrival less the earliest early one. The limits are judged at nominal delay, because
sign-off already applies the derates in every setup and hold check. On the layout of run r12 the clock tree paths in
the timing views came out 0.02 to 0.15 ns shorter than ``make targets`` gave; this was not measured again since.

With the assumed ``buf_4`` driving the pin, sign-off found mean arrivals of 3.080 and 1.209 ns for the core clock,
1.303 and 0.492 ns for the Ka lane clock and 1.298 and 0.487 ns for the X lane clock at ss and ff. The core clock's
insertion of 3.190 ns is within its limit of 3.5 ns at ss, and the lanes' within 3.0 ns, at 1.609 ns at most. The
lane clocks need no balancing against any other clock.

In shift mode ``scan_clk`` (40 ns) reaches every register through the three multiplexers, and the lane multiplexers'
scan inputs pass one delay cell (Ka) and two (X) that the flow sets from the built trees. Its mean arrival was
4.173 ns at ss and 1.593 ns at ff. ``scan_in`` and ``scan_out`` have 10 ns each outside the block, counted from that
mean arrival, with minimum delays of 0 ns, and the port registers were within 0.433 ns of the mean.

Resets
------

The three reset pins are active low and asynchronous. Each reaches only synchronizers, bounded at 10 ns inside the
block.

=================== ============================================ ============================================
Reset pin           Minimum low time                             Clocks that must run while it is low
=================== ============================================ ============================================
``core_rst_n``      4 periods of the slowest running functional  none
                    clock, 67 ns with the lanes at 60 MHz
``ka_lane_rst_n``   4 periods of the Ka lane clock               the Ka lane clock
``x_lane_rst_n``    4 periods of the X lane clock                the X lane clock
=================== ============================================ ============================================

A core reset alone clears the whole core domain and the write side of both sample FIFOs, and holds both lanes in
reset, so the samples in the FIFOs are lost. The record buffers' SRAM contents stay, but no record is sent again. No
clock needs to run during it, and each domain leaves reset on the second edge of its own clock after the pin rises.
A lane reset alone blocks that lane's FIFO writes and leaves both pointers alone, so the core side reads what is
already written, finds the FIFO empty and takes one break. The other lane and the core domain carry on. No port takes
a transfer while the logic behind it is in reset. ``reg_ack``, ``rec_valid`` and the exciter outputs stay low.

Power
-----

The supplies are ``vccd1`` and ``vssd1``. The block's grid ends in 113 met5 straps per net, 1.6 um wide at a pitch of
27.2 um, and the supply pins are the last 10 um of every strap on the west and east edges (226 pins per net). The top
level must feed all of them, since the drop analysis fed the grid there alone.

================================= ===================================================================
Figure                            Release 1.2
================================= ===================================================================
power, workload at tt             141.1 mW, of which 64.0 mW in the SRAMs (estimate)
static IR drop, ``vccd1``         0.17% (3.08 mV)
static IR drop, ``vssd1``         0.18% (3.19 mV)
share of the 3% per rail          0.18%, which leaves 2.82% per rail to the top level's grid
================================= ===================================================================

The drop takes each SRAM at 4 mW, and the SRAM power rests on the typical-only model, so both figures are estimates.

Test
----

``scan_mode`` high selects ``scan_clk`` at every clock root and holds every reset synchronizer inactive, and
``scan_en`` high shifts. Both must be tied low in functional use. While the chains shift, the tester holds the
functional inputs low and the functional clocks stopped. Release 2.3 holds every macro deselected during a shift, but
release 1.3 can select a macro then, so a shift can change the SRAM contents of release 1.3.

====== ========== ===================================== ===============
Chain  Domain     Ports                                 Length (flops)
====== ========== ===================================== ===============
0 to 7 core       ``scan_in[0:7]``, ``scan_out[0:7]``   1,632 to 1,634
8      Ka lane    ``scan_in[8]``, ``scan_out[8]``       231
9      X lane     ``scan_in[9]``, ``scan_out[9]``       231
====== ========== ===================================== ===============

These are the lengths of release 1.2, whose 20 new flops joined the core chains. The scan shift simulation of run r15
passed through every chain of its routed netlist with them. Falling-edge flops head the first chain of their domain, and no chain ends
on the first stage of a synchronizer.

Estimates and open items
------------------------

The SRAMs have a typical view only, and their paths carry a wider derate of 10% at every corner, so timing through a
macro, the SRAM power and the IR drop are estimates. The CCSDS component sequences C2 to C6 were entered without a
check against the CCSDS recommendation for pseudo-noise ranging, and the half order of a sample has not been
confirmed against the digitizer's own specification.

The sign-off pending list is empty. On the layout of release 1.2 no net is over an antenna ratio and no pin is over
the 0.5 ns slew limit. With the 5% derates its core clock's skew reads 0.662 ns at ss, over 0.6 ns, and it is judged at
nominal delay, as above.
