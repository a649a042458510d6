Global route congestion
=======================

Run r11 ended its global route with 212 tracks of overflow on 185 gcell edges, against 1 track in
run r10. Its record put the rise down to the end gaps of the record column, which took 28 um from
each back gap. The congestion report does not bear that out. Every one of its 157 entries lies in
the north-west corner of the die, between x = 13 and 153 um and y = 2939 and 3097 um, in and
around the Ka lane region, and none lies within 1,000 um of the record column.

.. code-block:: text

   [INFO GRT-9038] Overflow: 212 tracks on 185 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (69.0, 3022.2) (96.6, 3049.8) um: 121% of what detailed routing can fill; 0.5% of the die is above 100%.
   violation type: Horizontal congestion
           comment: capacity:44 usage:48 congestion:4
           bbox = (69.0000, 3084.3000) - (75.9000, 3097.4100) on Layer -

The trial route after detailed placement (``place/congestion.rpt``) had already marked the same
corner, with 469 violations on 184 nets at (55.1, 3036.2) to (110.3, 3084.0) um.

Note that the 212 tracks understate the overflow of r11. Its first full route ended with 858
tracks on 589 edges, and the router then gave met3 and met4 tracks at their least pitch
(GRT-9013), which raised their capacity by 12% and 50%. The second route was counted against
that capacity. The runs below routed on the ordinary tracks and never reached that step.

Cause
-----

The lane regions were sized for their cells at 50% density, a 131 um square each. Timing-driven
global placement then buffers the nets of the region, and every new buffer joins the group of
its driver. After detailed placement the Ka region held 982 cells and 11,477 um2, or 67% of its
area, while the X region held 576 cells and 54%. The rest of the core is placed at 45%. The Ka
region lies against the north and west edges of the die, so its nets can leave only to the east
and the south, and the corner ran out of horizontal tracks first.

Fix
---

The lane regions are now sized for 35% (156 um squares), so that after the buffers of placement
they are about as full as the logic around them (run g1). This removed the whole corner. The 8
tracks left lay in the 200 um strip between the history macro and the record column, at the
height of the middle channel, all on vertical edges.

The gaps of the record column were then checked against the pins that must leave them. A data
channel holds the port-0 data edge of two macros, 140 signal pins (``din0``, ``dout0``,
``wmask0`` and two ``addr0`` bits of each), which all leave by its west mouth, since the east end
is the edge of the core. The four ``addr1`` bits on that edge only need tie cells. A back gap
faces the two ``dout1`` edges, which are unconnected, and holds six tie pins (``addr1`` and
``clk1``). An end gap holds three.

========= ========== =========== ============= =========================
Layer     Direction  Pitch (um)  Kept back     Tracks per um after it
========= ========== =========== ============= =========================
met1      horizontal 0.34        20%           2.35
met2      vertical   0.46        10%           1.96
met3      horizontal 0.68        20%           1.18
met4      vertical   0.92        none          1.09
========= ========== =========== ============= =========================

Between its halos a 100.96 um data channel keeps 80.96 um, or about 95 met3 tracks and 190 met1
tracks for its 140 pins, so it carries them on met1 and met3 together. Sized for met3 alone, each
data channel would need 142.36 um on the grid, which leaves 45.76 um for each back gap (still
more than its tie rows need). That column was tried (run g2) and raised the overflow to 22
tracks, because it moves the history macro up with the middle channel and does nothing for the
vertical tracks of the strip. The column therefore keeps its gaps, which its pins do not bind.

The strip is the only way north and south past the filter stack east of it. In run g2, 493 nets
crossed the line y = 1625 um within it vertically. met2 and met4 give about 2.9 vertical tracks
per um after what is kept back and the met4 straps, or about 520 over the 180 um between the
halos, so the strip was 95% full on average and overfull where the nets turn at the macro
corners. The filter macros now stand 250 um west of the record column (run g3), which adds about
145 vertical tracks, and leaves 428 um of the
middle band west of them for the port logic, sequencer and FMA. A lower placement density (40%,
run g4) then spreads the logic into the empty west band and off the corners of the filter stack.

===== ======================================================= ================ ============== ============= ============
Run   Change (each on the run above it unless named)          Overflow         After repair   Tightest area core_clk WNS
===== ======================================================= ================ ============== ============= ============
r11   as committed at ``54c04ec``                             212 tracks, 185  209 tracks     121%          not read
g1    lane regions at 35% (``0be676b``)                       8 tracks, 8      3 tracks       116%          not read
g2    g1 with data channels of 142.36 um                      22 tracks, 22    20 tracks      114%          +0.400 ns
g3    g1 with the filter set back 250 um (``938ccf6``)        3 tracks, 3      3 tracks       110%          +0.213 ns
g4    placement density 40% (``879925c``)                     1 track, 1       2 tracks       114%          +0.387 ns
g5    placement density 35%                                   1 track, 1       1 track        113%          +0.192 ns
g6    g4 with every filter register in a west region          4169 tracks      stopped        724%          n/a
g7    g4 with the state macro flush with the history's east   6 tracks, 5      6 tracks       116%          +0.227 ns
g8    g4 with the sequencer and FMA in a west region          3888 tracks      stopped        831%          n/a
g9    g8 with data channels of 142.36 um                      2134 tracks      stopped        354%          n/a
g10   g4 with the rate aid registers west of the state macro  14 tracks, 14    8 tracks       115%          +0.208 ns
===== ======================================================= ================ ============== ============= ============

Overflow is the global route's own count before repair, in tracks and gcell edges, and the column
after it sums the report after the repair on the global routes. WNS is the flow's estimate at ss
on the global routes. The trials g2 and g5 to g10 were made on the working tree and taken back.

The regions of g6, g8 and g9 follow the plan's middle band, which puts the sequencer and FMA west
of the filter macros. They overflowed at the west mouth of the filter channel, the only way east
at that height. A region holds each register and the logic in front of it (5,757 cells in g8), so
every net from that logic to the observables, the carrier loops and the register port in the east
then crossed the filter channel. Without a region, at 40% density, the placer puts the sequencer
and the FMA west of the filter macros by itself and leaves the rate aid registers east of them.

.. figure:: congestion_r11.png
   :width: 45%

   Run r11 at global route (commit ``54c04ec``). Green is placed cell area by 20 um bin, the
   lane regions are outlined in yellow and each overfull gcell edge is a red mark.

.. figure:: congestion_g4.png
   :width: 45%

   Run g4 at global route (commit ``879925c``), drawn the same way.

Both pictures are made by ``make picture-congestion`` (``scripts/congestion_picture.py``),
the first with ``CONGESTION_FROM`` set to the route folder of r11.

Result and what is open
-----------------------

Run g4 was taken through detailed routing with ``make route``. The router finished with no
violation and no antenna fault, and the flow's extraction gives:

============================ =============== ===============
Figure (run g4, ``879925c``) ss_100C_1v60    ff_n40C_1v95
============================ =============== ===============
core_clk setup, hold WNS     +0.301, +0.471  +4.839, +0.137
Ka lane setup, hold WNS      +1.352, +0.253  +1.297, +0.200
X lane setup, hold WNS       +1.351, +0.299  +1.298, +0.195
lane spread Ka, X            0.168, 0.146    0.020, 0.011
============================ =============== ===============

The design area after routing is 3,242,755 um2 (52%), and the starting utilization and die are
unchanged (45.90%, 2064.94 um by 3097.41 um). ``make check-floorplan`` passes.

The global route still ends with 1 track over on one edge, and 2 after repair:

.. code-block:: text

   violation type: Horizontal congestion
           comment: capacity:12 usage:13 congestion:1
           bbox = (910.8000, 1097.1000) - (917.7000, 1104.0000) on Layer -

That edge lies under the south-east corner of the state macro, where its bottom edge covers half
of a gcell row. Its 13 nets carry the rate aid from the filter's ``result`` register, which
stands with the FMA west of the state macro (x = 352 to 386 um), to the ``ka_aid_next`` and
``x_aid_next`` registers east of it (x = 985 to 1070 um), which feed both carrier loops, so they
all turn round that corner. The second edge after repair lies at the west mouth of the Ka1 and Ka2
channel (1352.4, 2532.3 um). Holding the aid registers and the logic in front of them (892
cells) west of the state macro cleared that corner, but 14 tracks then overflowed round the
north-east corner of the history macro (run g10). The aid logic was therefore left to the placer, and this track stays open.

Run g4 was also taken through the ECO, the final stage and the GDS (``make final``), whose routes
have no violation, and through the sign-off command's slack check alone, which passes with
+0.494 ns of setup and +0.156 ns of hold (Lane capture hold). The rest of the sign-off, with
antennas, the electrical checks, DRC and LVS, was not run on g4.
