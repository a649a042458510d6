Hand-off views
==============

The hand-off views of run r11 (layout of commit ``54c04ec``) were rebuilt with ``make handoff`` on that layout, with the
hand-off scripts committed with this record, and read back with ``make handoff-check``. The check reads the GDS, the
abstract, both netlists, the SPEF and both modes' constraints. It links each timing view as the only cell of a small top level with propagated clocks, and compares four
inputs and four outputs with the block's own timing of the routed database at the same corner, from the same SPEF,
with the board's drivers and loads left out as in the views. The release run r12 (commit ``ec1d77f``) built and read
back its views in the same way, and the last section compares them with those of r11.

Timing views without wires
--------------------------

The views first written for r11 came from a session that extracted the layout and wrote the SPEF but never read it
back, so the timer saw no wires when the model was written. Every arc that was compared missed the block's own timing
by more than 10 ps (32 of 32). The clock-to-output arcs at ss were 2.1 to 3.0 ns short and the input checks up to
1.5 ns off, as in these rows of the check on the first views:

.. code-block:: text

   slow   ``rec_data[0]``     ``core_clk``    rising_edge_late  4.343     7.079      -2.736     MISS
   slow   ``rec_ready``       ``core_clk``    setup_rising      0.379     -0.192     +0.571     MISS
   slow   ``reg_wdata[0]``    ``core_clk``    setup_rising      -0.503    -2.022     +1.519     MISS
   slow   ``ka_lane_data[0]`` ``ka_lane_clk`` hold_rising       0.780     0.999      -0.219     MISS
   32 faults

The timing view session now reads its SPEF back before it writes the model. The views' arcs then equal the block's
within 6 ps at both corners, once the clock uncertainty is taken off the block's checks. The views carry the 5% derates
in their checks and give their delay arcs at nominal delay. Each output pin carries the capacitance of its net inside
the block (0.042 pF at ``rec_data[0]``), which a timer adds to the load outside. A first version of the check looked
the tables up without it and showed the outputs up to 0.14 ns early. Timing the view through the router showed that
this was the check's own error. With ideal clocks the view's outputs come early by the whole clock insertion, so the
top level must propagate its clocks.

================================================= ============== ============== ==============
Figure                                            First views    Views now      Block
================================================= ============== ============== ==============
``rec_data[0]`` clock to output, late, ss         4.343 ns       7.085 ns       7.079 ns
``reg_rdata[0]`` clock to output, late, ss        3.839 ns       5.967 ns       5.963 ns
``rec_ready`` setup, ss                           0.379 ns       -0.192 ns      -0.192 ns
``ka_lane_data[0]`` hold on the rising edge, ss   0.780 ns       0.999 ns       0.999 ns
``ka_lane_data[0]`` hold on the rising edge, ff   0.322 ns       0.389 ns       0.389 ns
arcs more than 10 ps from the block               32 of 32       0 of 32
================================================= ============== ============== ==============

Timing view against the block, run r11 (commit 54c04ec)

====== =================== =============== ================= ========= ========== ========== ======
Corner Port                Clock           Arc               View (ns) Block (ns) Difference Result
====== =================== =============== ================= ========= ========== ========== ======
slow   ``ka_lane_data[0]`` ``ka_lane_clk`` hold_falling      1.409     1.409      +0.000     pass
slow   ``ka_lane_data[0]`` ``ka_lane_clk`` hold_rising       0.999     0.999      +0.000     pass
slow   ``ka_lane_data[0]`` ``ka_lane_clk`` setup_falling     -0.521    -0.521     +0.000     pass
slow   ``ka_lane_data[0]`` ``ka_lane_clk`` setup_rising      -0.370    -0.370     +0.000     pass
slow   ``rec_data[0]``     ``core_clk``    rising_edge_early 7.075     7.075      +0.000     pass
slow   ``rec_data[0]``     ``core_clk``    rising_edge_late  7.085     7.079      +0.006     pass
slow   ``rec_ready``       ``core_clk``    hold_rising       2.645     2.645      +0.000     pass
slow   ``rec_ready``       ``core_clk``    setup_rising      -0.192    -0.192     +0.000     pass
slow   ``rec_valid``       ``core_clk``    rising_edge_early 7.311     7.311      +0.000     pass
slow   ``rec_valid``       ``core_clk``    rising_edge_late  7.330     7.323      +0.006     pass
slow   ``reg_ack``         ``core_clk``    rising_edge_early 6.937     6.937      +0.000     pass
slow   ``reg_ack``         ``core_clk``    rising_edge_late  7.063     7.060      +0.003     pass
slow   ``reg_rdata[0]``    ``core_clk``    rising_edge_early 5.863     5.863      +0.000     pass
slow   ``reg_rdata[0]``    ``core_clk``    rising_edge_late  5.967     5.963      +0.003     pass
slow   ``reg_wdata[0]``    ``core_clk``    hold_rising       3.197     3.197      -0.000     pass
slow   ``reg_wdata[0]``    ``core_clk``    setup_rising      -2.022    -2.022     +0.000     pass
fast   ``ka_lane_data[0]`` ``ka_lane_clk`` hold_falling      0.508     0.508      +0.000     pass
fast   ``ka_lane_data[0]`` ``ka_lane_clk`` hold_rising       0.389     0.389      +0.000     pass
fast   ``ka_lane_data[0]`` ``ka_lane_clk`` setup_falling     -0.254    -0.254     -0.000     pass
fast   ``ka_lane_data[0]`` ``ka_lane_clk`` setup_rising      -0.203    -0.203     -0.000     pass
fast   ``rec_data[0]``     ``core_clk``    rising_edge_early 2.475     2.475      +0.000     pass
fast   ``rec_data[0]``     ``core_clk``    rising_edge_late  2.479     2.479      +0.000     pass
fast   ``rec_ready``       ``core_clk``    hold_rising       1.023     1.023      +0.000     pass
fast   ``rec_ready``       ``core_clk``    setup_rising      -0.238    -0.238     +0.000     pass
fast   ``rec_valid``       ``core_clk``    rising_edge_early 2.554     2.554      +0.000     pass
fast   ``rec_valid``       ``core_clk``    rising_edge_late  2.576     2.574      +0.002     pass
fast   ``reg_ack``         ``core_clk``    rising_edge_early 2.439     2.439      +0.000     pass
fast   ``reg_ack``         ``core_clk``    rising_edge_late  2.490     2.489      +0.000     pass
fast   ``reg_rdata[0]``    ``core_clk``    rising_edge_early 2.070     2.070      +0.000     pass
fast   ``reg_rdata[0]``    ``core_clk``    rising_edge_late  2.096     2.094      +0.002     pass
fast   ``reg_wdata[0]``    ``core_clk``    hold_rising       1.180     1.180      +0.000     pass
fast   ``reg_wdata[0]``    ``core_clk``    setup_rising      -0.847    -0.847     +0.000     pass
====== =================== =============== ================= ========= ========== ========== ======

Other views
-----------

The check printed these lines for the other views. The 523 drivers without parasitics are unused outputs (port 1 of
the SRAMs, carry outputs, tie cells and antenna load cells), the same in the database and in the netlist read back.

.. code-block:: text

   abstract cittern_nav 2064.94 x 3097.41 um: 157 signal pins (west 128, north 6, south 23), obstructions on li1 met1 met2 met3 met4 met5 nwell pwell, vccd1 226 met5 ends, vssd1 226 met5 ends, 5 pins routed from a top level
   slow: 556975 instances (53141 taps, 405844 fill) in the database and the netlist with physical cells, 97990 in the netlist, 523 drivers without parasitics in both
   fast: 556975 instances (53141 taps, 405844 fill) in the database and the netlist with physical cells, 97990 in the netlist, 523 drivers without parasitics in both
   build/handoff/cittern_nav.gds: top cittern_nav, 1460443 instances, 581 cells placed, 243 standard cells, 609 pin shapes, macros sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

The abstract covered all of met5 over its supply pins. Its met5 obstruction now stops at the 10 um feed strips on the
west and east edges. Its obstructions on met1 to met4 still cover the whole die, signal pins included, as the router
writes them. A small top level with the abstract placed 200 um inside its edges routed to five pins (``core_clk``,
``ka_lane_data[0]`` and ``rec_data[0]`` on met3 at the west edge, ``exc_ka_chip`` and ``scan_out[9]`` on met2 at the
north and south edges) with no violation. The netlist with taps, fill, diodes and supply pins was added for the top level's LVS. The
constraints of both modes are handed off with each port budget pinned to the register whose clock arrival lies nearest
the mean, and the functional ones were read back on the netlist, the shift ones on the netlist with physical cells.

The per-lane report (``make lane-report``) timed each corner in a session of its own from the hand-off SPEF. Its
spreads of d - L (Ka 0.293 and 0.076 ns, X 0.150 and 0.022 ns at ss and ff) and Gray bus figures (3.844 ns of delay
and 1.589 ns of skew at worst, the Ka write pointer at ss) equal those of ``make targets`` on the flow's own
extraction, which timed both corners in one session.

Checks seen to fail
-------------------

The arc comparison refused the first views (32 faults). ``scripts/check_gds.py`` refused a small GDS written for the
purpose, whose top cell placed an empty 512x32 SRAM cell, lacked the 256x32 one and had a pin shape on met3 without
drawn metal under it (3 faults). With ``core_clk`` moved 1000 um into the abstract's obstructions, the top level's
global route stopped on congestion and the check failed. ``make lane-report-fails`` refuses a missing flop, an unparsed line and a missing
corner, and misses a spread of 0.922 ns.

Not checked
-----------

LVS of the netlist with physical cells against the GDS was not run. Only five of the 157 signal pins were routed
from a top level, and the supply pins not at all. The shift mode has no timing view. The port budgets' reference registers are chosen in a session with both corners
loaded, so they can differ from the registers that the sign-off command takes at each corner alone. Flat timing of a
top level with this netlist and SPEF under a hierarchy path was not tried. ``make handoff`` took about 60 s and
``make handoff-check`` about 20 s with two threads, on a layout already routed.

Views of run r12
----------------

``make signoff`` on a clean clone of commit ``ec1d77f`` (run r12) built the views with ``make handoff`` on its own
layout and read them back with ``make handoff-check``. The check found no fault. Every one of the 32 arcs of the timing
views again equals the block's own timing within 6 ps, once the clock uncertainty is taken off the block's checks. The
arcs themselves moved with the new clock tree and layout, whose core clock arrives about 0.5 ns earlier at ss.

================================================= ================= =================
Figure                                            r11 (``54c04ec``) r12 (``ec1d77f``)
================================================= ================= =================
``rec_data[0]`` clock to output, late, ss, view   7.085 ns          6.627 ns
``rec_data[0]`` clock to output, late, ss, block  7.079 ns          6.626 ns
``reg_rdata[0]`` clock to output, late, ss, view  5.967 ns          5.468 ns
``reg_rdata[0]`` clock to output, late, ss, block 5.963 ns          5.468 ns
``rec_ready`` setup, ss, view                     -0.192 ns         1.194 ns
``ka_lane_data[0]`` hold on the rising edge, ss   0.999 ns          0.832 ns
``ka_lane_data[0]`` hold on the rising edge, ff   0.389 ns          0.347 ns
largest difference of view from block             +0.006 ns         +0.006 ns
arcs more than 10 ps from the block               0 of 32           0 of 32
capacitance of ``rec_data[0]`` inside the block   0.042 pF          0.023 pF
instances with physical cells                     556975            555976
taps                                              53141             53221
fill                                              405844            405682
instances in the netlist                          97990             97073
drivers without parasitics                        523               429
GDS instances                                     1460443           1444903
GDS cells placed                                  581               564
GDS standard cells                                243               228
Ka lane spread of d - L, ss and ff                0.293, 0.076 ns   0.140, 0.009 ns
X lane spread of d - L, ss and ff                 0.150, 0.022 ns   0.179, 0.021 ns
largest Gray bus delay, ss                        3.844 ns          3.212 ns
largest Gray bus skew, ss                         1.589 ns          0.563 ns
================================================= ================= =================

The largest Gray bus delay is that of the Ka write pointer in both runs. The largest skew moved from the Ka write
pointer in r11 to the Ka read pointer in r12. The block's own ``rec_ready`` setup at ss is 1.195 ns in r12, 1 ps from
the view. The abstract read back as before, with the same size, pins, obstructions and supply pins, and its five routes
from a small top level had no violation. The GDS still has 609 pin shapes and both SRAM layouts.

Timing view against the block, run r12 (commit ec1d77f)

====== =================== =============== ================= ========= ========== ========== ======
Corner Port                Clock           Arc               View (ns) Block (ns) Difference Result
====== =================== =============== ================= ========= ========== ========== ======
slow   ``ka_lane_data[0]`` ``ka_lane_clk`` hold_falling      1.174     1.174      +0.000     pass
slow   ``ka_lane_data[0]`` ``ka_lane_clk`` hold_rising       0.832     0.831      +0.000     pass
slow   ``ka_lane_data[0]`` ``ka_lane_clk`` setup_falling     -0.302    -0.302     +0.000     pass
slow   ``ka_lane_data[0]`` ``ka_lane_clk`` setup_rising      -0.212    -0.212     +0.000     pass
slow   ``rec_data[0]``     ``core_clk``    rising_edge_early 6.439     6.439      +0.000     pass
slow   ``rec_data[0]``     ``core_clk``    rising_edge_late  6.627     6.626      +0.001     pass
slow   ``rec_ready``       ``core_clk``    hold_rising       2.079     2.079      -0.000     pass
slow   ``rec_ready``       ``core_clk``    setup_rising      1.194     1.195      -0.000     pass
slow   ``rec_valid``       ``core_clk``    rising_edge_early 6.503     6.503      +0.000     pass
slow   ``rec_valid``       ``core_clk``    rising_edge_late  6.544     6.539      +0.006     pass
slow   ``reg_ack``         ``core_clk``    rising_edge_early 6.281     6.281      +0.000     pass
slow   ``reg_ack``         ``core_clk``    rising_edge_late  6.401     6.396      +0.005     pass
slow   ``reg_rdata[0]``    ``core_clk``    rising_edge_early 5.441     5.441      +0.000     pass
slow   ``reg_rdata[0]``    ``core_clk``    rising_edge_late  5.468     5.468      +0.000     pass
slow   ``reg_wdata[0]``    ``core_clk``    hold_rising       2.614     2.614      +0.000     pass
slow   ``reg_wdata[0]``    ``core_clk``    setup_rising      -1.504    -1.504     +0.000     pass
fast   ``ka_lane_data[0]`` ``ka_lane_clk`` hold_falling      0.426     0.426      +0.000     pass
fast   ``ka_lane_data[0]`` ``ka_lane_clk`` hold_rising       0.347     0.347      +0.000     pass
fast   ``ka_lane_data[0]`` ``ka_lane_clk`` setup_falling     -0.179    -0.179     -0.000     pass
fast   ``ka_lane_data[0]`` ``ka_lane_clk`` setup_rising      -0.164    -0.164     +0.000     pass
fast   ``rec_data[0]``     ``core_clk``    rising_edge_early 2.293     2.293      +0.000     pass
fast   ``rec_data[0]``     ``core_clk``    rising_edge_late  2.318     2.317      +0.001     pass
fast   ``rec_ready``       ``core_clk``    hold_rising       0.853     0.853      +0.000     pass
fast   ``rec_ready``       ``core_clk``    setup_rising      0.236     0.236      -0.000     pass
fast   ``rec_valid``       ``core_clk``    rising_edge_early 2.292     2.292      +0.000     pass
fast   ``rec_valid``       ``core_clk``    rising_edge_late  2.306     2.305      +0.001     pass
fast   ``reg_ack``         ``core_clk``    rising_edge_early 2.223     2.223      +0.000     pass
fast   ``reg_ack``         ``core_clk``    rising_edge_late  2.248     2.247      +0.001     pass
fast   ``reg_rdata[0]``    ``core_clk``    rising_edge_early 1.926     1.926      -0.000     pass
fast   ``reg_rdata[0]``    ``core_clk``    rising_edge_late  1.940     1.938      +0.002     pass
fast   ``reg_wdata[0]``    ``core_clk``    hold_rising       0.981     0.981      +0.000     pass
fast   ``reg_wdata[0]``    ``core_clk``    setup_rising      -0.670    -0.670     +0.000     pass
====== =================== =============== ================= ========= ========== ========== ======

The check printed these lines for the other views of r12.

.. code-block:: text

   abstract cittern_nav 2064.94 x 3097.41 um: 157 signal pins (west 128, north 6, south 23), obstructions on li1 met1 met2 met3 met4 met5 nwell pwell, vccd1 226 met5 ends, vssd1 226 met5 ends, 5 pins routed from a top level
   slow: 555976 instances (53221 taps, 405682 fill) in the database and the netlist with physical cells, 97073 in the netlist, 429 drivers without parasitics in both
   fast: 555976 instances (53221 taps, 405682 fill) in the database and the netlist with physical cells, 97073 in the netlist, 429 drivers without parasitics in both
   build/handoff/cittern_nav.gds: top cittern_nav, 1444903 instances, 564 cells placed, 228 standard cells, 609 pin shapes, macros sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

The lane report of r12 was timed from the hand-off SPEF, one corner a session. Its spreads equal those of
``make targets`` on the flow's own extraction, and its slacks and Gray bus delays agree with them within 1 ps. The
check of r12 ran without a run name, so its own table names the layout folder. The 429 drivers without parasitics of
r12 were not sorted by kind as those of r11 were. What r11 left unchecked is still unchecked in r12.

Views of the shift mode
-----------------------

``make handoff`` now also writes a timing view of the shift mode at each corner (``cittern_nav_shift_slow.lib`` and
``cittern_nav_shift_fast.lib``), each in a session of its own, from the shift constraints with the board's drivers and
loads left out and from the SPEF that the functional session of the same corner wrote. ``make handoff-check`` reads
them back as it reads the functional views. It times ``scan_in[0]`` (a core chain, captured on the rising edge) and
``scan_in[8]`` (the Ka lane chain, captured on the falling edge), and ``scan_out[0]``, ``scan_out[9]`` and
``rec_valid`` on ``scan_clk``, against the routed database under the shift constraints with the same SPEF. Both ran on
the layout of commit ``ac9fa2d`` rebuilt by ``make final``. Its flow and constraints are those of run r12, and its
functional arcs and cell counts equal those of r12.

The first shift check gave ``scan_in[8]`` a hold of -36.954 ns at ss, in the view and the block alike, so it passed
with a figure one period off. In the hold check of rising-edge data captured on a falling edge, the timer moves the
launch by a cycle, and the point arrivals from which the check took the start leave that cycle out. The check now
takes the data delay from the path's own points and the rest from the path's required time, which gives 3.046 ns, the
figure in the view's table. The functional arcs did not move.

========== ========== ======================= ============================== ================================
Mode       Corner     Arcs more than 10 ps    Largest difference             Arc
========== ========== ======================= ============================== ================================
functional ss         0 of 16                 +0.006 ns                      ``rec_valid`` rising_edge_late
functional ff         0 of 16                 +0.002 ns                      ``reg_rdata[0]`` rising_edge_late
shift      ss         1 of 10                 +0.0101 ns                     ``scan_out[9]`` rising_edge_late
shift      ff         0 of 10                 +0.003 ns                      ``rec_valid`` rising_edge_late
========== ========== ======================= ============================== ================================

Shift view against the block, the layout of commit ac9fa2d rebuilt by make final

===== ====== =============== ============ ================= ========= ========== ========== ======
Mode  Corner Port            Clock        Arc               View (ns) Block (ns) Difference Result
===== ====== =============== ============ ================= ========= ========== ========== ======
shift slow   ``rec_valid``   ``scan_clk`` rising_edge_early 8.297     8.297      +0.000     pass
shift slow   ``rec_valid``   ``scan_clk`` rising_edge_late  8.339     8.333      +0.006     pass
shift slow   ``scan_in[0]``  ``scan_clk`` hold_rising       4.380     4.380      +0.000     pass
shift slow   ``scan_in[0]``  ``scan_clk`` setup_rising      -3.155    -3.155     +0.000     pass
shift slow   ``scan_in[8]``  ``scan_clk`` hold_falling      3.046     3.046      +0.000     pass
shift slow   ``scan_in[8]``  ``scan_clk`` setup_falling     -1.681    -1.681     +0.000     pass
shift slow   ``scan_out[0]`` ``scan_clk`` rising_edge_early 7.224     7.224      +0.000     pass
shift slow   ``scan_out[0]`` ``scan_clk`` rising_edge_late  7.406     7.403      +0.003     pass
shift slow   ``scan_out[9]`` ``scan_clk`` rising_edge_early 7.499     7.499      +0.000     pass
shift slow   ``scan_out[9]`` ``scan_clk`` rising_edge_late  7.525     7.515      +0.010     MISS
shift fast   ``rec_valid``   ``scan_clk`` rising_edge_early 2.869     2.869      +0.000     pass
shift fast   ``rec_valid``   ``scan_clk`` rising_edge_late  2.885     2.882      +0.003     pass
shift fast   ``scan_in[0]``  ``scan_clk`` hold_rising       1.571     1.571      +0.000     pass
shift fast   ``scan_in[0]``  ``scan_clk`` setup_rising      -1.213    -1.213     +0.000     pass
shift fast   ``scan_in[8]``  ``scan_clk`` hold_falling      1.020     1.020      +0.000     pass
shift fast   ``scan_in[8]``  ``scan_clk`` setup_falling     -0.610    -0.610     -0.000     pass
shift fast   ``scan_out[0]`` ``scan_clk`` rising_edge_early 2.531     2.531      +0.000     pass
shift fast   ``scan_out[0]`` ``scan_clk`` rising_edge_late  2.585     2.582      +0.003     pass
shift fast   ``scan_out[9]`` ``scan_clk`` rising_edge_early 2.617     2.617      +0.000     pass
shift fast   ``scan_out[9]`` ``scan_clk`` rising_edge_late  2.628     2.626      +0.003     pass
===== ====== =============== ============ ================= ========= ========== ========== ======

The check failed on one arc, as its report says:

.. code-block:: text

   largest difference shift slow: +0.0101 ns, scan_out[9] rising_edge_late
   fault: shift slow scan_out[9] rising_edge_late: view 7.525, block 7.515
   1 fault

The views give each output an early and a late table. On the compared outputs the early tables equal the block's own
arrivals, and the late tables of all four views lie 0 to 10.1 ps above the early ones at every slew and load. The
largest step is 7.1 ps in the functional view at ss, 2.9 ps at ff, 10.1 ps in the shift view at ss (``scan_out[9]``)
and 5.0 ps at ff. It stayed the same in a shift view at ss written with the derates set to 1.0, and its cause inside
the model writer was not found. A top level therefore sees these outputs up to 10.1 ps later than the block, which costs setup
margin there but hides no hold miss. The tolerance of 10 ps was kept, so ``make handoff-check`` fails on this layout.

The check was seen to fail on bad shift views, each restored afterwards. With ``cittern_nav_shift_fast.lib`` moved
away, ``make handoff-check`` stopped at its list of views (``no cittern_nav_shift_fast.lib``). With
``cittern_nav_shift_slow.lib`` moved away after the sessions, ``scripts/handoff_check.py`` stopped with exit status 2
(``cittern_nav_shift_slow.lib is missing``). With the hold table of ``scan_in[0]`` raised by 0.05 ns in the fast view,
the check reported ``shift fast scan_in[0] hold_rising: view 1.621, block 1.571``, and with its library renamed
``cittern_nav_fast`` it reported the wrong library name.

Only five ports of the shift views were compared, and their reset arcs not at all. No top level has timed the shift
views beyond the check's own. ``make handoff`` and ``make handoff-check`` took 74 s together at ``THREADS=4``.

Release run r13
---------------

Run r13 (``make signoff`` on a clean clone of commit ``00f5d6b``, with the designed core clock
tree) rebuilt every view and read it back. Every one of the 52 arcs of both modes lay within 10 ps
of the block, and the late-output step of the model writer stayed below it on this layout:

.. code-block:: text

   largest difference func slow: +0.0040 ns, rec_valid rising_edge_late
   largest difference func fast: +0.0013 ns, reg_ack rising_edge_late
   largest difference shift slow: +0.0062 ns, scan_out[9] rising_edge_late
   largest difference shift fast: +0.0028 ns, rec_valid rising_edge_late

The step is still in the views, and the check's margin over it is 3.8 ps on ``scan_out[9]``, so a
later layout can fail it again. The lane report of r13 has no miss.
