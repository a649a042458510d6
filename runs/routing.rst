Routing
=======

The clock tree of run c3 was routed on met1 to met4 four times, with different capacity kept back
from the global router, and then taken through the ECO and final stages. Every run routed in
detail without a violation of the router's rules. Overflow counts the tracks by which gcell edges
exceed the capacity left after the adjustment, after the repair on the global routes. Slack is
taken after detailed routing with parasitics extracted by the kit's max rules (slow corner) and
min rules (fast corner).

=== ========================================== ====================== ========= ============= ============
Run Capacity kept back                         Overflow               Tightest  Setup WNS, ss Hold WNS, ff
=== ========================================== ====================== ========= ============= ============
r1  20% on met1 to met4                        172 tracks, 152 edges  112%      +0.448 ns     +0.131 ns
r2  as r1, with a soft blockage across the     684 tracks, 567 edges  114%      +0.033 ns     +0.109 ns
    strip at the height of the channels
r3  met2 and met4 10%, met1 and met3 20%       4 tracks, 4 edges      113%      +0.453 ns     +0.128 ns
r4  met2 10%, met4 none, met1 and met3 20%     1 track, 1 edge        115%      +0.454 ns     +0.129 ns
=== ========================================== ====================== ========= ============= ============

Cause
-----

All of the overflow of r1 lies on the vertical layers, at x = 1100 to 1400 um and y = 1500 to
1700 um. That is the 200 um strip between the filter macros and the record column, where it meets
the mouths of the filter channel and of the Ka3 and X1 channel. The filter stack closes the middle
band from x = 488 um to 1172 um, so every net between the north and south bands east of the
filter sequencer climbs through this strip. The nets named in the congestion report are repeaters
and the Ka carrier loop's aiding word (``u_ka.u_carrier_loop.stage1_aid_word``), register reads
(``u_ka.cfg_rdata``) and record data that run from the middle band at y = 1350 to 1600 um to the
Ka band at y = 1750 to 2050 um. The routed picture (``doc/layout_routed.png``) shows the strip
filled with met4 verticals from the south band to the north band.

A soft blockage across the strip at channel height (r2) pushed about 6,700 um2 of cells out of
the mouth, but they settled just north of it, and the overflow grew fourfold. It was taken back.
The strip's cells fill only 37% of its rows, so the vertical tracks and not the cells are short.
The router still finds free tracks at every overfull edge, so less capacity is kept back on the
vertical layers (r3). met4 holds no standard-cell pin, and its straps already count as
obstructions, so it keeps nothing back at all (r4). One track of overflow remains on one gcell
edge, at the north-east corner of the history macro's halo, and the detailed route is clean.

Sign-off timing rounds
----------------------

The sign-off command's slack and electrical checks, with its own extraction, were run on the
final design of r4 and after each of the fixes below. Each fix was made in the flow and the flow
was run again from the clock tree stage.

=== ============================================= ========== ======== ===================================
Run Change                                        Electrical Slack    Left over
=== ============================================= ========== ======== ===================================
r4  none                                          12 of 19   39 of 42 714 pins over 0.5 ns on the
                                                                      ``scan_en`` tree, one tied SRAM
                                                                      address pin, 4 unbuffered ports,
                                                                      shift hold -4.828 ns at ss
r5  tie cells beside their loads, a buffer on     12 of 19   39 of 42 849 pins on the ``scan_en`` tree,
    each input port, shift hold repair after the                      2 unbuffered ports, shift hold
    tree                                                              -2.423 ns at ss
r6  port buffers kept from removal, ``scan_en``   15 of 19   42 of 42 16 pins behind ``scan_mode``
    freed for repair, shift hold repair on the
    extracted routes
r7  ``scan_mode`` freed for repair as well        13 of 19   42 of 42 8 pins behind ``scan_in``, one tied
                                                                      SRAM address pin
r8  ``scan_in`` freed for repair as well          13 of 19   42 of 42 2 tied SRAM address pins
r9  ``and2_0`` padded, antenna repair after the   13 of 19   42 of 42 2 tied SRAM address pins,
    detailed route                                                    5 nets over the antenna ratio
=== ============================================= ========== ======== ===================================

Both modes hold ``scan_en`` and ``scan_mode`` constant, and functional mode ``scan_in`` too, so the
flow's timer saw no slew on their nets and no repair touched them. The sign-off command holds
every net to the 0.5 ns limit of the constraints all the same:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 714 pins over; worst u_filter.datapath_gate.u_gate/SCE 1.184 ns (at most 0.5)

The repairs on the global and extracted routes now lift the case analysis of these ports for one
repair of slew and load. The setup repair had also removed the buffers put on the lane reset
ports, which are now kept. In shift mode the scan clock reaches each domain through its own
functional tree, so a path from a lane register into the core side has to wait for the 2.5 ns by
which the core tree is the longer:

.. code-block:: text

   fail hold/shift/ss_100C_1v60: -2.4227 ns (at least 0), u_x_fifo.storage[14][3]$_DFFE_PP_/Q to
   u_x_fifo.read_data[3]$_DFFE_PP0P_/D; 10 of 27275 endpoints miss

The shift repair of r5 worked on placement estimates, and the flow's own extraction of the routed
design found the same paths missing again by 2.1 ns. The shift hold repair therefore runs a
second time on the extracted parasitics of the routed design, before the functional ECO, and adds
about 1,000 buffers at the 0.15 ns margin.

The two pins left over are address pins of port 1 of two record macros, tied inactive. Port 1 lies
on the east edge of the record column, where the core ends, so each tie cell stands west of the
macro and its wire runs around it:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_ka_records.u_word0.macro/addr1[0] 0.09569 ns (at most 0.04)

No cell of the kit meets the macros' 0.04 ns limit at the slow corner, as on the port-0 address
pins that the sign-off configuration already lists. The port-1 address pins need the same
listing, which the configuration has since been given. The runs recorded here predate it.

Whole sign-off run of r8
------------------------

The whole sign-off run on the DEF and GDS of r8 passes placement, parasitics, slack,
corners, grid, macros, constrained, exceptions, power, routing, IR drop, equivalence, rtl, gate
simulation and LVS. The static drop is 3.09 mV (0.17%) on ``vccd1`` and 3.20 mV (0.18%) on
``vssd1``, against 3%. The checks of the layout that fail are:

========== ==============================================================================
Check      Finding
========== ==============================================================================
antenna    4 nets over the met4 ratio by up to 6% (``net37475`` at ``hold48152/A``, 3325
           against 3130), which the flow's own check passes
electrical the two tied port-1 address pins above
clocks     clock pin slew at tt and the shift-mode port skew above
drc        4 markers of npc.2 where an ``and2_0`` abuts its neighbour (at 1259.10, 2571.63 um
           and three more), LVS clean
========== ==============================================================================

.. code-block:: text

   fail nets: 4 nets break an antenna rule: net22831 on met4 at _098246_/B_N (ratio 3212.95, at most 3130.28),
   net37475 on met4 at hold48152/A (ratio 3325.21, at most 3130.28)
   note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of sky130_sram_2kbyte_1rw1r_32x512_8,
   sky130_sram_1kbyte_1rw1r_32x256_8

In r8 the antenna repair ran only on the global routes, and the detailed route and the ECO routes
left these four nets a few percent over. The ``npc.2`` markers come from ``and2_0``, whose implant
layer breaks the spacing rule beside some cells, as the kit's ``conb_1`` does. Run r9 pads both
cells by a site at every legalization after placement and repairs antennas once more after the
functional ECO's route, at the same 30% margin, before a last incremental route. The sign-off
command reads the kit's own SRAM LEF, so the gate areas of the run-time copies do not reach it
until the configuration names those copies.

The other failing checks concern the constraints, the sign-off configuration and the bench, not
the layout: output delays of ``scan_out`` in functional mode and of every shift-mode port that do
not count from the mean clock arrival (sdc), crossings without an entry (crossings), and the bench
run ``resets`` with a random start state, which also stops coverage and the mutant check.

Final design
------------

Run r9 is kept. Its global route ends with 1 track over the adjusted capacity on 1 gcell edge,
at the mouth of the filter channel, and the detailed route and the ECO routes are clean. After
fill the database has no antenna violation, no placement fault and no routing violation. The
flow's own extraction gives:

=================================== =============== ===============
Figure                              ss_100C_1v60    ff_n40C_1v95
=================================== =============== ===============
core_clk setup WNS, TNS             +0.175, 0.000   +4.606, 0.000
core_clk hold WNS                   +0.721          +0.177
Ka lane setup, hold WNS             +1.146, +0.730  +1.206, +0.190
X lane setup, hold WNS              +1.276, +0.730  +1.256, +0.200
scan_clk setup, hold WNS (shift)    +9.088, +0.721  +9.455, +0.177
=================================== =============== ===============

======================================= =================
Figure                                  Value
======================================= =================
design area (cells and macros)          3,214,108 um2
utilization                             51%
signal wire                             4,280,989 um
vias                                    707,222
router violations, antenna violations   0, 0
======================================= =================

The sign-off command's checks on the final DEF and GDS of r9, with its own extraction, give:

============================ ============ ============ ============
Figure                       ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
============================ ============ ============ ============
setup WNS, functional        +0.245 ns    +1.238 ns    +1.214 ns
hold WNS, functional         +0.514 ns    +0.256 ns    +0.160 ns
setup WNS, shift             +8.236 ns    +9.049 ns    +9.375 ns
hold WNS, shift              +0.709 ns    +0.318 ns    +0.174 ns
mean scan_clk arrival        4.854 ns     2.691 ns     1.767 ns
============================ ============ ============ ============

Slack passes all 42 items, with no negative slack anywhere, and routing and DRC pass. The electrical
check fails on the two tied address pins above, and the clock check on two counts:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 151.41 ps (at most 150), u_x_capture.rise_half[2]$_DFF_P_/CLK; 36 of 13501 pins over
   fail port_skew/shift/ss_100C_1v60/scan_clk: 3.6029 ns (at most 1.2), u_x_fifo.write_gray[4]$_DFF_PP0_/CLK at 1.251, mean 4.854; 4 of 93 port registers over

The first is 1.4 ps over on 36 clock pins, at the leaves of the lane trees, whose slew aim of
0.25 ns at the slow corner gives about 150 ps at the typical one. The second comes from shift
mode, where one scan clock reaches the lane registers through their short trees and the core
registers through the core tree, 3.6 ns later at the slow corner, so the lane registers on the
scan outputs lie far from the mean. A delay on the scan clock's way into the two lane muxes alone
would bring them together without touching the functional trees. Neither was repaired.

The antenna repair after the ECO route found nothing more by the flow's own check, and the
sign-off command still finds five nets just over the ratio, the worst by 3%:

.. code-block:: text

   fail nets: 5 nets break an antenna rule: net36438 on met4 at u_ka_records.cfg_rdata[7]$_DFF_PP0_/D
   (ratio 3309.89, at most 3308.48), net36488 on met4 at u_ka_records.cfg_rdata[8]$_DFF_PP0_/D
   (ratio 3393.33, at most 3308.48), net37475 on met4 at hold48234/A (ratio 3195.30, at most 3130.28)

The two checks read the same rules differently, so these nets need a diode each by hand or a
larger margin.

The kit's DRC deck on the GDS of r9 passes with no marker, so the padding of ``and2_0`` cleared
the four ``npc.2`` markers of r8. The SRAMs are checked as black boxes, and density was not
checked. LVS was not run again on r9.

Not checked here: the Gray pointer skew. The figures rest on a typical-only model of the SRAMs and
are estimates for every path through a macro.
