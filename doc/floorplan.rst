Floorplan
---------

Cittern-NAV is one flat block of 2064.94 um by 3097.41 um, a 3:2 rectangle with its long edge on
the west. The six record macros stand in a column along the east edge of the core, the filter
macros are stacked in the middle band, and the standard cells fill the rest. The Ka channel takes
the north band, the X channel the south band, and the register port, record stream, filter
sequencer and FMA the middle band west of the filter macros. Every wide interface enters on the
west edge, the exciter outputs leave on the north edge and the test pins sit on the south edge.

.. figure:: layout_placed.png
   :width: 60%

   The placed design of run g4 (commit ``879925c``), drawn from the placed DEF without its
   supply wiring.

The scripts place every object by query (``flow/floorplan.tcl``, ``flow/macros.tcl``,
``flow/pins.tcl`` and ``flow/power.tcl``), and ``flow/settings.tcl`` holds the figures below.
The sizes in this section are those of the netlist with ``RANGE_CORRELATORS`` at 42. Another
netlist changes the back gaps of the record column and, with them, the outline (at 77 correlators
the die is 2110.48 um by 3165.72 um).

Die and core
~~~~~~~~~~~~

The core is sized so that the synthesized cell area plus the macro area fills 46% of it. The
macros take 2,182,482 um2 (seven 512x32 macros of 683.1 um by 416.54 um and one 256x32 macro of
479.78 um by 397.5 um), and the synthesized cells 701,758 um2, so the core must hold about
6.27 mm2.

The height of the core is set by the record column, which must reach from the south edge of the
core to the north edge:

.. math::

   H_{column} = 6 \times 416.54 + 3c + 2g

where ``c`` is the data channel between two macros whose data pins face each other and ``g`` the
gap between two macros that stand back to back. Every top edge of a macro lies 0.8 um above a
multiple of 6.9 um, the offset at which columns of these SRAMs are known to route on sky130hd,
so ``416.54 + c`` and ``416.54 + g`` must be multiples of 6.9 um. The least channel of 100 um then becomes 100.96 um,
and the gaps grow in steps of 6.9 um from 38.86 um, the least that still leaves rows of 14 um
between two 10 um halos. The width follows from the 3:2 die, so each step of ``g`` adds 13.8 um
of height and 9.2 um of width. The floorplan takes the gap whose utilization comes nearest 46%.

================================ ==============================================
Quantity                         Value
================================ ==============================================
gap ``g`` of the outline         135.46 um (107.86 um left once the end gaps are kept)
record column                    39.66 um to 3057.50 um
core                             10.12 um, 10.88 um to 2054.82 um, 3087.20 um
core area                        6,290,152 um2 (1131 rows)
starting utilization             45.85%
die                              2064.94 um by 3097.41 um
================================ ==============================================

The core starts four rows (10.88 um) above the die. The first macro stands 28.78 um above the
core, the first place at least 24 um up where its top edge meets the 6.9 um grid, and the last
macro ends 29.70 um below the top of the core.
The margin on the west and east sides is 10.12 um (22 sites), and the top margin is what remains
of the 3:2 height. A strip under one row high above and below the column gets no row, so no short
row without a tap is left there.

The 90 MHz grade derives the outline again by the same rule from its own synthesis at 11.111 ns,
which has 715,920 um2 of standard cells against 704,681 um2 at the RTL freeze. The 11,240 um2
added raise the utilization by 0.18 points, while each step of ``g`` moves it by about 0.4, so
the same gap of 135.46 um comes nearest 46%. The grade's die is therefore again 2064.94
um by 3097.41 um (6,395,966 um2), with the same macro places, pin order and pin sides, at 46.08%
starting utilization. Its sign-off configuration holds ``die_area_um2`` between 6,380,000 and
6,400,000 um2 (``runs/grade_synthesis.rst``).

Macros
~~~~~~

The record column stands flush with the east edge of the core and leaves at least 24 um of rows
at its north and south ends. The port-1 pins of the end macros face those edges, and their tie
cells must stand next to them. Flush with the edge, the ties were placed 430 um away across the
macro, and their nets broke the met4 antenna ratio by up to four times (run r10). Ka holds the north half and X the
south half, and the pairs face each other across their data channels: Ka1 with Ka2, Ka3 with X1
at mid-height, and X2 with X3. The upper macro of a pair stands in R0 and the lower one in MX, so
that the port-0 data pins of both lie on the channel. The port-0 control pins lie on the west
edge of every macro in both orientations and face the logic.

The filter macros are stacked so that their shared data channel lies in line with the channel of
Ka3 and X1, the history macro in R0 above it and the state macro in MX below. Their east edge
stands 250.24 um (544 sites) west of the record column, so the middle channel of the column
opens onto a strip of standard cells and reaches the logic in the west through the filter
channel. That leaves 428.26 um west of the filter macros for the register port, record stream,
sequencer and FMA. The strip is sized in the section Routing.

================================= ======= ======= ======= ====== =========
Instance                          Role    x (um)  y (um)  Orient Data pins
================================= ======= ======= ======= ====== =========
``u_ka_records.u_word0.macro``    Ka1     1371.72 2640.96 R0     south
``u_ka_records.u_word1.macro``    Ka2     1371.72 2123.46 MX     north
``u_ka_records.u_word2.macro``    Ka3     1371.72 1599.06 R0     south
``u_x_records.u_word0.macro``     X1      1371.72 1081.56 MX     north
``u_x_records.u_word1.macro``     X2      1371.72 557.16  R0     south
``u_x_records.u_word2.macro``     X3      1371.72 39.66   MX     north
``u_filter.history_memory.macro`` history 438.38  1599.06 R0     south
``u_filter.state_memory.macro``   state   438.38  1100.60 MX     north
================================= ======= ======= ======= ====== =========

Each macro has a 10 um halo in which no row is left. The four data channels carry soft placement
blockages, so the placer keeps logic out of them while repair buffers may still stand there.
The back gaps hold ordinary rows, 88 um high between the halos, and the end gaps 28.78 um (south)
and 29.70 um (north).

Rows and taps
~~~~~~~~~~~~~

The rows use the ``unithd`` site. Tap cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``) stand in a
checkerboard at a distance of 14 um, so every cell lies within the kit's 15 um of a tap on both
wells. Every stack of rows beside a macro is at least 14 um high and gets its own taps, because
the macros stand flush with the west, east and filter edges or leave full gaps.

Pins
~~~~

The pins stand by interface, in the order of the data flow from the digitizers and the telemetry
processor in the west. Buses run from their highest bit down, north to south, and west to east on
the south edge.

================================= ======= ======= ========= ========================================
Interface                         Edge    Layer   Pitch     Place
================================= ======= ======= ========= ========================================
Ka lane (8 pins)                  west    met3    5.44 um   40 um below the north edge of the die
record stream (35 pins)           west    met3    5.44 um   ending 40 um above the middle
core clock and reset              west    met3    5.44 um   ``core_clk`` at the middle of the edge
register port (75 pins)           west    met3    5.44 um   starting 40 um below the middle
X lane (8 pins)                   west    met3    5.44 um   ending 40 um above the south edge
exciter (6 pins)                  north   met2    10.12 um  centred over the cells west of the column
test (23 pins)                    south   met2    20.24 um  from 60 um, within the west half
================================= ======= ======= ========= ========================================

Each lane clock pin stands in the middle of its six data pins, so the capture flops see their
clock and data over routes of nearly equal length.

Power grid
~~~~~~~~~~

The supplies are ``vccd1`` and ``vssd1``. Signals route on met1 to met4 and the grid owns met5.

========= ========= ========== ========== ==================================================
Layer     Width     Pitch      Direction  Extent
========= ========= ========== ========== ==================================================
met1      0.48 um   one row    horizontal every row, on the cells' rails
met4      1.6 um    27.14 um   vertical   the standard cell areas, cut at the macro halos
met5      1.6 um    27.2 um    horizontal the whole die, from the west edge to the east edge
========= ========= ========== ========== ==================================================

The met5 straps cross every macro and join its met4 supply ring with via4 where they meet it.
The supply pins are the last 10 um of each met5 strap on the west and east edges, so the drop
analysis feeds the grid there and nowhere else.

The drop is set by the met5 straps. A strap of 2064.94 um by 1.6 um has 1291 squares at
0.0285 ohm each, or 36.8 ohm, and each net has 113 straps. If the whole block draws 100 mW, a
strap carries 0.49 mA, spread along its length and fed from both ends, so the drop at its middle
is 0.49 mA x 36.8 ohm / 8 = 2.3 mV, or 0.13% of 1.8 V. The met4 straps and met1 rails add well
under a millivolt. The grid therefore stays far below the 3% limit of each rail unless the block
draws over 2 W. This is an estimate, and the drop analysis of sign-off with the power of the
workload replaces it.

Clocks
~~~~~~

The three clock muxes are fixed in the row of their clock pins, at the west edge of the core, so
that each tree starts at the edge and the scan clock from the south edge does not pull a mux
inward. The core clock enters at the middle of the west edge, and its trunk runs from there to
the centre of the die. Each lane clock enters in the middle of its data pins at its corner.

The capture flops and the write side of each sample FIFO stand in a placement region at their
lane's corner: every register of the lane clock and the logic in front of it (about 520 cells),
in a square sized for 35% density (156 um). Timing-driven placement buffers the nets of the
region, and each buffer joins the region of its driver, which adds about a third to the cells'
area. The region then ends near the density of the logic around it. Sized for 50%, the Ka region
of run r11 ended 67% full against two edges of the die and overflowed the global route. The lane
tree stays short, and the capture flops stay inside the 156 um square at their pins. A region is
a fence, so a repair buffer whose loads all lie in the region and which stands within 20 um of
its edge joins the region before each legalization (``lane_region_reach``).

The clock muxes are sized up to ``mux2_8`` before the trees are built, because each drives the
root of its tree from the edge. The lane trees are built by the tree builder inside their regions,
with ``clkbuf_8``, ``clkbuf_16``, ``clkinv_8`` and ``clkinv_16``, at most 500 um of wire between two
cells and a slew aim of 0.22 ns at the register clock pins at ss, which keeps every clock pin
under 150 ps at tt. They have three or four levels.

The core tree is built by the flow's own script (``flow/core_clock_tree.tcl``). Its 13,059 sinks
lie over the whole core, up to 3,300 um from the west pin, and about 4,000 of them stand behind the
three clock gates (the filter datapath and the correlator bank of each channel). Every sink passes
the same classes of cell:

============ ================ ================================================================
Class        Cell             Rule
============ ================ ================================================================
mux          ``mux2_8``       at the west pin, drives only the first spine inverter beside it
spine        ``clkinv_16``    one cell for each 1,100 um (estimated) from the mux to the root
trunk        ``clkinv_16``    seven levels of a binary tree over the taps, each node at the
                              midpoint of its halves, one cell for each arm where the two arms
                              of a level pass 600 um
tap          ``clkbuf_16``    128 taps over groups of leaves of equal estimated load
leaf         ``clkbuf_16``    clusters of sinks of at most 0.09 pF estimated
gated leaf   ``sdlclkp_4``    copies of the clock gate at clusters of at most 0.035 pF
============ ================ ================================================================

The trunk has an even number of inversions, so every register sees the rising edge of the pin. A
``clkinv_16`` costs 0.14 ns to 0.35 ns at ss at the trunk's loads of 0.03 pF to 0.30 pF, about
half of a ``clkbuf_16`` at the same load, because a buffer is two inverters. Long arms therefore go
without repeaters: an inverter stage that drives 1,000 um costs less than two that drive 500 um
each. The taps weigh each leaf by its input capacitance and the wire to its nearest neighbour, so
that a tap in a sparse part of the core gets fewer leaves. The gated registers hang on copies of
their gate at the leaf level, so that no path passes an extra gate. A ``sdlclkp_4`` is about
0.14 ns slower than a ``clkbuf_16`` at equal load, so its clusters take less than half the load,
and at the two limits it is still 0.08 ns slower. After legalization, and again on the global
routes, each tap and leaf is made smaller where its leaf outputs see the clock early, while they
stay 10 ps under the latest and their slew within 0.22 ns at ss. The spine and trunk nets carry double spacing on met3 and met4.

Along the latest path the kit's ss tables give 3.32 ns and the timer 3.19 ns, against the 3.5 ns
limit. Stacked at the largest load of every class, with the wire delay of that path, the classes
would take 3.46 ns to a leaf and 3.54 ns to a gated leaf, so the limit holds on the real paths,
whose largest loads lie on different branches, and not by construction. The stage budget and the
trials behind these rules are in ``runs/clock_insertion.rst``.

In shift mode the scan clock enters all three muxes. The lane trees are about 1.5 ns shorter than
the core tree at ss, and the scan ports are timed against the mean arrival of the registers on
port paths. The scan input of each lane mux therefore takes ``sky130_fd_sc_hd__dlygate4sd3_1``
delay cells beside the mux. Their count is derived by the flow, first in the shift stage from
placement estimates and again in the shift ECO from the extracted routes: the count that keeps the
lane's port registers nearest the mean of the other port registers at both corners. It came to one
on the Ka mux and two on the X mux, whose scan clock wire from the south edge is shorter. The
functional clocks do not pass these cells.

============= ====== ================ =========== =====================
Clock         Corner Insertion (ns)   Skew (ns)   Limit
============= ====== ================ =========== =====================
core_clk      ss     2.83 to 3.19     0.36        3.5 ns, skew 0.6 ns
core_clk      ff     1.09 to 1.22     0.13
ka_lane_clk   ss     1.26 to 1.60     0.04        3.0 ns
ka_lane_clk   ff     0.47 to 0.56     0.02
x_lane_clk    ss     1.26 to 1.61     0.04        3.0 ns
x_lane_clk    ff     0.47 to 0.56     0.02
============= ====== ================ =========== =====================

These are the figures of ``make targets`` on the layout of run r13 (commit ``00f5d6b``), at nominal
delays on the flow's extraction, and the lane rows take both edges. With the 5% derates the core
tree spreads over 2.69 to 3.35 ns at ss (skew 0.66 ns) and 1.04 to 1.28 ns at ff.

Routing
~~~~~~~

Each data channel of the record column holds the port-0 data edge of two macros, 140 signal
pins (``din0``, ``dout0``, ``wmask0`` and two ``addr0`` bits of each), and all of them leave by
its west mouth. The global route keeps back 20% of met1 and met3, which leaves 2.35 and 1.18
horizontal tracks per um. Between its halos a channel of 100.96 um keeps 80.96 um, about 190 met1
and 95 met3 tracks, so it carries its pins on both layers together. A back gap faces only the
unconnected ``dout1`` pins and six tie pins, and an end gap three, so neither is sized by its
pins. Sizing each data channel for met3 alone (142.36 um) raised the global route's overflow
instead (Global route congestion, section Fix).

The filter stack closes the middle band from 438 um to 1122 um, so every net between the north
and south bands east of the filter sequencer climbs through the strip between the filter macros
and the record column. In a global route with a 200 um strip, 493 nets crossed it from south to
north at the height of the history macro's lower edge. met2 and met4 give about 2.9 vertical
tracks per um after what is kept back and the met4 straps, or about 520 tracks over the 180 um
between the halos, which left no room where the nets turn at the macro corners. The strip is
therefore 250 um wide, which adds about 145 tracks. It is also the reason why
less capacity is kept back on the vertical layers met2 and met4 than on met1 and met3.

Utilization
~~~~~~~~~~~

Taps, the scan flops and the repair buffers raise the utilization from 45.9% at the start to
51% after detailed placement, and the placer's own figure for the least density that fits is
25%. The placer packs the standard cells at a target density of 40% around their connections.

The data flow runs from the lane corners east to the record column and the filter, and the
register port and record stream gather their data beside the column, so the logic of each
channel forms a block beside its macros and the west edge between the lane corners and the middle
band stays empty. At 45% those blocks were tighter and met the corners of the filter macros,
where the global route overflowed. At 40% the logic spreads into the west band, and 35% gained
nothing more. A region for the plan's middle band does not suit the data flow. Held west of the filter macros,
the sequencer and the FMA took the logic in front of their registers with them, and its nets to
the observables, both carrier loops and the register port overflowed the filter channel, the only
way east at that height. The filter logic is therefore left to the placer. It puts the
sequencer and the FMA west of the filter macros and the rate aid registers east of the state
macro, and the last track of overflow lies on the aid nets between them, at the state macro's
south-east corner (Global route congestion, section Result and what is open).
