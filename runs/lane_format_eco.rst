Release 1.2 ECO: the lane sample format
=======================================

Release 1.2 patches the routed layout of release 1.1 with the sample format of the channels
(``doc/spec_channel.rst``, Sample format). The trials f1 to f8 below were run on this machine at
``THREADS=8`` from ``make final`` of the release 1.1 scripts, with the RTL patch of ``eco/`` and
the stages of ``flow/lane_format/`` as they stood at each step. Each layout trial took under two
minutes from the release database to GDS.

Estimate
--------

The estimate was written down before the first layout run, from the cone report of the patched
netlist (381 cells copied at the time, without the patched netlist's buffers) and a sweep of the
release netlist with the old read-back cones cut off (182 cells left without a load):

============== ======== ============================================================ ========
Figure         Estimate Made of                                                      Goal
============== ======== ============================================================ ========
cells added    450      381 cone cells, 20 flops, about 40 hold and 10 antenna cells  at most 520
cells removed  182      the read-back gates of ``cfg_rdata[5:4]`` and their buffers  at most 220
cells moved    0        every release cell is held                                   0
============== ======== ============================================================ ========

The goals of ``signoff/cittern_nav_lane_format.toml`` are these bounds.

Trials
------

f1. The cones were copied whole (457 cells) and placed at the mean of their neighbours, and each
new flop joined the shortest core chain. Setup at ss read -24.0 ns on 246 ends after the patch,
from slews of up to 8.5 ns on new nets of up to 2.6 mm, and a Ka flop was chained to a flop
2.3 mm south. Not kept.

f2. The patched netlist's buffers were left out and nets of equal structure taken from the
release (381 cells). The free leaves near the FIFO read side had no room, so the patch stopped:
``no free leaf has room for u_x.control[4]``. New flops now take a leaf first and are placed
inside its spread of sinks.

f3. The new logic was placed by the global placer with every release cell and the new flops held.
The patch added 401 cells and removed 170. The functional repair added 367 buffers and the shift
hold repair 63, the latter on release paths that only met their margin narrowly:

.. code-block:: text

   [INFO RSZ-9495] 70 endpoints meet hold too narrowly for coupling and variation. They are padded ...
   [INFO RSZ-0032] Inserted 60 hold buffers.

Hold is since repaired only where the margin is missed (``repair_eco_hold`` in ``tools/``).

f4. Nets of the cones are now matched to release nets by their values under 4,096 random
register and port values, on the same registers and ports, which cut the copy to 157 cells
(the first form also matched the new read-back of ``cfg_rdata[5]`` to its old one, which differs
only when ``CONTROL`` is read with bit 5 set, so a match now also needs the same registers). The
patch added 176 cells and removed 110. Sign-off on this layout:

.. code-block:: text

   FAIL  frozen  fail placement: 110 changes: _087365_ (removed), _087481_ (removed) ... and 105 more
   FAIL  equiv   fail registers: 24 of 13525 registers' next states differ from the synthesised
                 netlist: u_ka_fifo.read_data[0], u_ka_fifo.read_data[10] ...
   FAIL  electrical  fail slew/func/ss_100C_1v60: 2 pins over; worst u_ka.held_half[2]$_DFFE_PP0P_/SCD 0.5012 ns

The FIFO read registers hold their value through their own next-state logic, which read the net
that the formed sample took over. The swept cells are now listed under ``except``, the registers'
own hold logic moves with them to their new nets, and a slew stage follows the repairs.

f5. The move took the buffers of the read nets along, and the buffers also feed the mixer, so
equivalence failed on 19 ``stage1_sample`` registers. A leaf that the clock tree matching had made
smaller took new flops and broke the clock pin slew at tt (154.86 ps at ``u_ka.cfg_rdata[10]``).
Since f6 only logic cells move, and new flops go only on ``clkbuf_16`` leaves, with 30 um of wire
in hand.

f6. Equivalence, frozen, slack and clocks passed. Three pins behind the last antenna round were
16 ps over the slew limit. f7 kept 20% in hand in every repair and added 322 buffers, and was not
kept.

f8. The copy of a release net is picked again from each reader's legal place, and slew is
repaired once more after the antenna rounds. Sign-off extraction still read the longest new nets
up to 18% slower than the flow's (``net48383``, 794 um: 0.437 ns in the flow, 0.5165 ns at
sign-off), so the last repair keeps 17% in hand, which added 25 buffers.

Before and after
----------------

The NCO paths are the worst setup ends of each channel's carrier NCO registers at ss, timed on the
hand-off SPEF of each layout from run r14 (``build/handoff/`` for release 1.1,
``build/lane_format/handoff/`` for release 1.2). Setup and hold are the sign-off figures of r13
and of the release 1.2 configuration in r15.

=============================== =============== ===============
Figure                          Release 1.1     Release 1.2
=============================== =============== ===============
NCO phase, Ka and X, ss         +2.076, +3.032  +2.056, +3.027
NCO frequency, Ka and X, ss     +1.531, +1.564  +1.526, +1.556
NCO cycles, Ka and X, ss        +1.803, +1.894  +1.783, +1.890
core clock sinks                13,059          13,079
core clock at ss (make targets) 2.826 to 3.188  2.829 to 3.190
core chain lengths              1630 to 1631    1632 to 1634
=============================== =============== ===============

The worst setup path of f8 is the new read-back of ``cfg_rdata[5]``: the patched netlist builds the
read multiplexer as a chain of ten gates whose leaves lie across the whole Ka channel, and each
hop needs a buffer. The formed valid adds one gate to the NCO's advance, 22 ps on the Ka phase.

Release run
-----------

The layout of f8 is the one that run r15 built from a clean clone of commit ``1dd41a6`` and
signed off (``whole_signoff.rst``). Against the estimate the patch added 514 cells (450
estimated) and removed 110 (182 estimated), and moved none. The cone report then gave 156 copied
cells and 20 flops, and the repairs added the rest, 282 buffers for slew and load of the long new
nets in the repair stage and 29 in the slew stage. Fewer cells were removed than estimated because
the matching of nets by function keeps many old gates of the read-back cones as readers of the new
ones. 1,139 nets were routed again. The goals held all three figures.
