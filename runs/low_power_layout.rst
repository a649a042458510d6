Release 2.1: layout
===================

Release 2.1 runs the grade's flow in ``build/grade_low_power`` with ``flow/low_power_90mhz.tcl``
read over ``flow/settings.tcl``: the grade's functional constraints and slew bounds, and two
settings of the core clock tree that only this release sets. Its RTL is release 1.2's patched copy
with the clock gating patch (``eco/low_power_*.patch``). Figures are at ss with the 5% derates
unless they say otherwise.

Synthesis and placement
-----------------------

Synthesis gives 72,868 cells and 2,907,186 um2 with the SRAMs, against the grade's 69,974 cells
and 2,898,402 um2. The area grows by 0.3%, and synthesis maps more of the logic into small gates
(678 more ``inv_1``, 639 more ``nor2_1`` and 480 fewer full adders). The count stays under the sign-off bar of 114,000. The outline
and utilization start are those of release 2.0.

At placement the worst setup is +0.379 ns (release 2.0: +0.134 ns), with hold at +0.172 ns.
Every gate enable is a path class (``make path-classes``):

=================== ================== =================== ============================================
Class               Synthesis (ns)     Placement (ns)      Worst path at placement starts at
=================== ================== =================== ============================================
``gate_config``     +7.553             +3.760              the register port's ``armed`` flag
``gate_prediction`` +6.834             +5.034              the filter's ``prediction_switch``
``gate_result``     +7.578             +5.356              ``dump_delay[1]``
``gate_window``     -271.096           +6.948              the core reset synchronizer
``gate_update``     -274.403           +5.050              the core reset synchronizer
``gate_macro``      +6.253             +4.585              the record buffer's ``unsent`` count
``gate_datapath``   +8.339             +5.454              the filter's ``update_busy``
``gate_bank``       +6.780             +4.730              the correlators' search state
=================== ================== =================== ============================================

The synthesized netlist has no buffers on the reset net, so the reset term of two enables reads
248 ns through one inverter there. At placement the net has its buffer tree and both enables keep
more than 5 ns. The other classes of both channels at placement lie between +0.379 ns (Ka
correlators) and +2.481 ns (shared read-back).

Tied port 1 clocks
------------------

The first placement stopped in the flow's constraint check, which lists every register clock pin
without a clock::

    Warning: There are 8 unclocked register/latch pins.
      u_filter.history_memory.macro/clk1

The eight ``clk1`` pins are held by tie cells, as the patch intends. The check now leaves out a
clock pin driven by a tie cell, and fails as before on any other unclocked pin (tried on a list
with one tied and one untied pin). The tree's stage tables and ``make targets`` count clock sinks
in the same way, since a tied pin has no arrival.

Core clock tree
---------------

The gate copies are leaves of the core tree, one for each cluster of a gated group, and the macro
clock pins become single-pin gated leaves. With the grade's tree and all three parts of the patch
(run w3 in ``power.rst``) the skew at placement rose to 0.710 ns, because the gated leaves are
slower than the buffered ones and the taps that carry them are late. Two changes were tried, each
behind a setting that only release 2.1 sets:

* a regrouping of the taps by place (``core_tap_place_rounds``): after the bisection by load, each
  leaf moves to a nearer tap while both taps' estimated loads stay within 1.5 times the mean. The
  long tap nets of release 2.0 ran to sparse strips along the macros and to the macros' ``clk1``
  pins, which release 2.1 takes off the tree.
* a smaller gated cluster (``core_gated_leaf_load`` 0.025 pF): with gated clusters of 0.035 pF (up
  to 0.05 pF once small ones joined) 177 gate copies drove their registers at more than 0.20 ns, so
  the delay matching, which keeps every leaf output within 0.20 ns, left 77 of the 128 taps at
  their largest size and could not slow the early ones. At 0.025 pF there are 1,675 gate copies
  instead of 1,159.

Runs w3 to w5 were built on the outline that the floorplan's search gave (see below), and w6 to
w8 on release 2.0's. The routed figures are ``make targets`` on the final database, at nominal
delays.

====================================== ======== ======== ======== ======== ======== ========
Figure, ss                             w3       w4       w5       w6       w7       w8
====================================== ======== ======== ======== ======== ======== ========
regrouping rounds                      0        3        3        3        3        0
gated cluster load (pF)                0.035    0.035    0.025    0.025    0.035    0.025
skew at placement, nominal (ns)        0.710    0.492    0.423    0.519    0.656    0.393
insertion at placement (ns)            3.449    3.203    3.295    3.350    3.399    3.208
routed skew, nominal (ns)              not run  not run  0.656    0.804    1.072    0.546
routed insertion (ns)                  not run  not run  3.538    3.658    3.864    3.375
====================================== ======== ======== ======== ======== ======== ========

The regrouping shortens the tap nets but leaves the taps' loads uneven and moves the taps off the
points that the binary trunk was bisected for. On w5 the latest path ran through a first trunk
arm of 1,411 um and a last arm of 1,052 um to ``core_clock_tap_69``, and only taps and leaves are
matched, so the routed skew rose by 0.23 ns over the placement figure. Without it (w8) the routed
skew is 0.546 ns and the insertion 3.375 ns, within the limits of 0.6 ns and 3.5 ns. The
regrouping was therefore taken out of the flow, and release 2.1 sets only the gated cluster load.
The aim of 0.40 ns of nominal skew is missed by 0.146 ns, and the insertion leaves 0.125 ns.

Outline
-------

Runs w3 to w5 found the die at 2074.14 um by 3111.21 um, outside the outline goal of 6,380,000 to
6,400,000 um2. The floorplan chooses the back gap of the record column whose utilization comes
nearest 46%, and with 0.3% more cell area the next step (45.81%) lay 0.0003 nearer than release
2.0's (46.22%). Release 2.1 now gives release 2.0's back gap, 135.46 um, in its settings, so that
the die is 2064.94 um by 3097.41 um as in release 2.0, at a starting utilization of 46.22%.

X lane hold
-----------

On w8 the lane report of the hand-off gave the X lane's falling-edge capture flops -0.019 ns of
hold at ss, where release 2.0 kept 0.103 ns::

    u_x_capture.fall_half[4]$_DFF_NP0_     x_lane_data[4]       0.303   1.668  -1.365   1.730  -0.012
    window x slow setup 1.531 hold -0.019 ns MISS

The lane data paths are a pin and a ``buf_4`` held by ``dont_touch``, so hold repair cannot reach
them, and the window follows the lane clock's arrival. The X lane's tree came out 0.13 ns later
than in release 2.0: the tree builder put its root buffer at (166, 57) um, 267 um from the lane
clock mux at the west edge, against 79 um in release 2.0, which loads the mux with 0.047 pF
instead of 0.019 pF, and its second level and leaves drive more wire. The run r18 of
``make signoff`` rebuilt the same tree and was stopped at its tree stage for this.

Swapping the six X data buffers on w8's routed layout, timed with its hand-off SPEF, gave:

============ ============= ============= =============== ===============
Buffer       X hold, ss    X setup, ss   X spread, ss    Ka spread, ss
============ ============= ============= =============== ===============
``buf_4``    -0.019 ns     1.531 ns      0.021 ns        0.134 ns
``buf_2``    +0.033 ns     1.493 ns      0.013 ns        0.233 ns
``buf_1``    +0.201 ns     1.385 ns      0.070 ns        0.635 ns
============ ============= ============= =============== ===============

(The spread here is over the six flops of one clock edge.) The X lane's capture flops sit beside
its pins, so its data nets are short and a ``buf_1`` delays all six alike. The Ka lane's nets are
longer, and a ``buf_1`` there spreads them past the 0.6 ns limit. Release 2.1 therefore gives the X
data pins a ``buf_1`` each (``lane_port_buffers`` in ``flow/low_power_90mhz.tcl``) and keeps the
``buf_4`` on the Ka pins. The earlier releases keep the ``buf_4`` on every pin.

The net of the last slew repair
-------------------------------

Run n0 read r19's routed databases before and after ``flow/eco_slew.tcl`` (``eco/7_eco.odb`` and
``eco/7_slew.odb``). Before the stage the net from ``load_slew61380`` (``buf_6``) to
``load_slew61381`` (``buf_4``) and the antenna diode ``ANTENNA_69`` had its pins 242 um apart and
1,136 um of wire, and the router's extraction read 0.894 ns of slew at its load::

    load_slew61381/A                        0.500    0.894   -0.394 (VIOLATED)
    ANTENNA_69/DIODE                        0.500    0.894   -0.394 (VIOLATED)

The slew repair cut it into three nets with ``load_slew61609`` (``buf_2``), ``load_slew61610``
(``buf_2``) and ``load_slew61611`` (``buf_1``), and sized them for the placement estimate of the new
nets, about 80 um each. The route that followed took the net from ``load_slew61610`` to
``load_slew61611``, whose pins are 81 um apart, over 948 um of wire with 216 turns on met1 and 166
on met2, across the whole width of the channel between the history macro and the Ka record column
(x 1,143 to 1,366 um). Its long met1 and met2 wire also drew a new antenna diode (``ANTENNA_111``,
0.98 fF, which adds nothing to speak of). The stage's own report then read::

    load_slew61611/A                        0.500    1.680   -1.180 (VIOLATED)
    ANTENNA_111/DIODE                       0.500    1.680   -1.180 (VIOLATED)
    load_slew61610/X                        0.500    1.653   -1.153 (VIOLATED)
    load_slew61610/X                        0.199    0.218   -0.019 (VIOLATED)

and sign-off 1.606 ns and 207.4 fF. Three more nets of the same repair went the same way (147 um
apart and 1,315 um of wire, 185 um and 1,481 um, 177 um and 1,107 um), and the last of them carries
the failing setup path through ``load_slew61612``.

The channel is where the router had to go round. Release 2.1's global route ended with 2,047
tracks of overflow, 1,852 of them in that channel (x 1,121 to 1,372 um, y 1,599 to 2,016 um), all
on the vertical layers, where release 2.0 had none::

    [INFO GRT-9011] Tightest area (1104.0, 1600.8) (1131.6, 1628.4) um: 134% of what detailed
    routing can fill; 2.9% of the die is above 100%.

Release 2.0 read 117% there. The channel's vertical wire of nets with a pin in it doubled (from
151,000 um to 301,000 um), most of it on chains of repair inverters and buffers. The placement
picture shows why: at the target density of 0.40, the placer packed the Ka channel into a block
whose south side lies on this channel and left the north-west of the core empty, so that nearly
all the traffic between the Ka channel and the rest of the core took this channel, where release
2.0 had spread the cells round the filter macros on both sides. Release 2.1's gates and their
copies add 17% of global route wire (7.43 M um against 6.36 M um) for 6% more nets.

Fixes tried, each judged at placement or at global route:

* The placer's routability mode (run n1, which also moved the lane tree roots): the placement came
  out the same to the last micron of wire, since the placer's own check of its trial routes already
  runs without it. Its routes overflowed by 1,611 tracks, and the routed repair stage left its
  setup at -0.704 ns, on paths of the Ka observables through the channel.
* A quarter of the vertical tracks kept back in the channel at global route (run n3): the global
  router did not take the nets elsewhere, and its first routes had 11,423 tracks of overflow in
  place of 1,611. The run was stopped there.
* The target density lowered to keep release 2.0's wire for each unit of placed area, 0.40 x 6.36 /
  7.43 = 0.34 (run v1): the trial route of the placement had 280 tracks above 115% in place of
  2,788, 1% of the die above 100% in place of 3%, and the tightest area at 128%, at the mouth of the
  filter macros' channel; the placement's wire fell from 4.74 M um to 4.25 M um and its worst setup
  rose from -2.519 ns to +0.095 ns. Release 2.1 takes this (``place_density`` in
  ``flow/low_power_90mhz.tcl``).

Lane tree roots and data buffers
--------------------------------

The tree builder places a lane tree's root buffer among the tree's first branches, and the lane
clock mux, the weakest stage of the tree, then drives the wire to it. In r19 that wire was 86 um
for the X lane and 42 um for Ka (267 um for X on w8). Release 2.1 now moves each root, found as
the one cell on its mux's output net, into the mux's row just east of it once the tree is built,
and the legalization that follows keeps it there. On run n4 the mux nets are 7.5 um (X) and
10.5 um (Ka), and the X lane's falling-edge capture flops see the clock at 1.522 ns at ss, against
1.594 ns in r19.

The data pins are then given their buffers by one rule for both lanes. Each lane takes the cell,
of ``buf_1``, ``buf_2``, ``buf_4`` and ``buf_6``, that leaves the widest window, taken as the
smaller of its setup and hold windows over its twelve capture flops at ss and ff, among the cells
that keep every capture flop's D pin 10% inside the 0.5 ns slew limit, as the flow's repairs aim,
and the spread within 0.6 ns. The data is centred on the clock at the pins, so the widest of the
smaller windows is the capture point nearest the middle of the eye, and the slew bound keeps the
lane away from the limit that r19's ``buf_1`` on ``x_lane_data[0]`` broke at sign-off (0.511 ns).
Run l2 put each cell on the six pins of both lanes of the routed layout of n4 and timed them with
its hand-off parasitics, one corner a session:

========= =========== =========== ========== =========== =========== ==========
Cell      Ka hold, ss Ka setup,ss Ka slew    X hold, ss  X setup, ss X slew
========= =========== =========== ========== =========== =========== ==========
``buf_1``  0.254 ns   1.175 ns    0.559 ns   0.341 ns    1.160 ns    0.573 ns
``buf_2``  0.104 ns   1.301 ns    0.237 ns   0.162 ns    1.292 ns    0.244 ns
``buf_4``  0.064 ns   1.354 ns    0.230 ns   0.115 ns    1.348 ns    0.149 ns
``buf_6``  0.026 ns   1.414 ns    0.230 ns   0.074 ns    1.410 ns    0.120 ns
========= =========== =========== ========== =========== =========== ==========

Hold at ss is the smaller window in every case, since setup stays above 1.1 ns at both corners and
hold at ff above 0.93 ns, and every spread stays under 0.41 ns. ``buf_1`` breaks the slew bound on both
lanes, so the rule gives ``buf_2`` to both (``lane_port_buffers`` in ``flow/low_power_90mhz.tcl``).
The same measurement on run n1, whose placement was r19's (run l1), had given ``buf_4`` for Ka, where
``buf_2`` reached 0.497 ns of slew on its longer nets, and ``buf_2`` for X.

Routed repair
-------------

Whatever a route still leaves is repaired by a stage of its own on the routed database,
``flow/eco_limits.tcl`` (``eco/7_limits.odb``), which only release 2.1 runs. It reads the last
slew repair's database with its extraction and repairs slew, load and setup in up to three rounds
on the routed wires. Each round places new repeaters along the routes that went round, sizes cells
for the extracted load, routes the changed nets, extracts them again and is taken back if it makes
things worse. Hold is left to the earlier stages. Run n2 ran the stage on a copy of r19's
``eco/7_slew.odb``:

======================================= ============== ==============
Figure (router's extraction, ss)        r19 before     n2 after
======================================= ============== ==============
worst setup                             -0.321 ns      +0.171 ns
worst slew                              1.680 ns       0.510 ns
pins over a limit                       15             3
``load_slew61610`` to its next load     948 um, 218 fF 3.9 um
======================================= ============== ==============

The round put two repeaters (``load_slew61706`` and ``load_slew61708``) on the detour and routed it
again in 114 um. The three pins left over were the X lane's ``buf_1`` at ``x_lane_data[0]``, which
the stage may not touch (0.510 ns, 0.511 ns at sign-off), and which the new lane buffers remove.
On the layouts of n4 and n5 the last slew repair left nothing over a limit, and the stage kept its
first round. That round also gave a buffer to about 50 macro pins whose nets a neighbour's
switching could upset (``RCX-0932``), which cost no slack.

The last repair stage now runs ``make repair-check`` on its database and stays unbuilt when that
finds a miss (``repair_check.rst``). On r19's last repair it fails with sign-off's figures (run x1)
and on releases 1.1, 1.2 and 2.0 it passes (runs x2, x6 and x4).

Trial runs
----------

Runs n4 and n5 built release 2.1 from r19's synthesized netlist to its hand-off views with all the
changes above, n4 with ``buf_4`` on the Ka pins and n5 with the final settings. Runs x7 and x8 are
``make repair-check`` on their ``eco/7_limits.odb``, x8 from within n5's stage:

=============================== ============ ============ ============
Figure                          r19          n4           n5
=============================== ============ ============ ============
global route overflow           2,047        0            0
tightest area                   134%         112%         109%
global route wire               7.43 M um    n/a          6.77 M um
pins over a limit, last repair  15           0            0
setup ss, repair check          -0.1593 ns   +0.6233 ns   +1.0468 ns
hold ss, repair check           +0.1441 ns   +0.0640 ns   +0.1590 ns
hold ff, repair check           +0.1670 ns   +0.1548 ns   +0.1706 ns
Ka window, ss (setup / hold)    1.210/0.144  1.354/0.064  1.320/0.170
X window, ss (setup / hold)     1.277/0.209  1.292/0.162  1.301/0.159
Ka / X spread, ss               0.371/0.358  0.333/0.306  0.276/0.309
=============================== ============ ============ ============

The worst hold of n4 was the Ka lane's falling-edge capture at 0.064 ns with ``buf_4``, which the
lane rule had priced at 0.064 ns on the same layout. n5's worst setup path no longer runs through
the channel beside the history macro: in both it lies inside the X range correlators
(``quadrature_negated[0]`` to ``carries[7]`` on n5).

Release run r19
---------------

The release run r19 built release 2.1 with these settings to GDS. Its own checks passed: all eight
targets (core skew 0.516 ns and insertion 3.342 ns at ss at nominal delays, lane insertion 1.658 ns,
spread 0.374 ns, Gray buses 2.883 ns and 0.374 ns), the per-lane report with no miss, the scan
shift and macro shift simulations, the four-state reset check and the hand-off views read back with
0 faults. The sign-off command failed two checks:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
   fail slew/func/ss_100C_1v60: 14 pins over; worst load_slew61611/A 1.606 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew61610/X 207.4 fF (at most 198.7)
   FAIL  slack        41 of 42 items passed
   fail setup/func/ss_100C_1v60: -0.15934 ns (at least 0), u_ka.u_carrier_nco.captured_phase[23]$_DFFE_PP0P_/Q
        to u_ka.u_observables.doppler_difference[42]$_DFFE_PP0P_/D; 2 of 29126 endpoints miss

Both come from one net. Before the flow's last slew repair (``flow/eco_slew.tcl``) the routed
layout had one slew miss, 0.894 ns at ``load_slew61381/A``, behind an antenna diode. The repair put
a chain of ``buf_1`` and ``buf_2`` cells on that net, and its route took them round a crowded
corner, so that ``load_slew61610`` drives 207 fF and its load sees 1.606 ns. The flow's own report
after the stage shows the misses (``eco/limits.rpt``) and setup at -0.321 ns, and the stage does
not stop on them. The failing setup path runs through the same chain (``load_slew61612``, 0.763 ns).
The other 26 checks passed, hold among them (+0.144 ns at ss, +0.167 ns at ff). The next step is a
repair of that net on the routed database by an ECO stage with buffers sized for its routed length,
which was not run.

Routed path classes on the hand-off SPEF at ss (``make path-classes-routed``), which now equal
sign-off's worst setup:

=================== ============ ============
Class               Ka           X
=================== ============ ============
NCO frequency       +1.625       +1.573
NCO cycle count     +1.135       +1.637
NCO phase           +2.028       +1.903
=================== ============ ============

Every gate enable keeps more than 1.1 ns: ``gate_result`` +1.119, ``gate_prediction`` +2.238,
``gate_config`` +2.350, ``gate_datapath`` +2.409, ``gate_bank`` +3.020, ``gate_update`` +4.030,
``gate_window`` +4.174 and ``gate_macro`` +4.311 ns.

Release run r20
---------------

The release run r20 built release 2.1 with these settings to the same layout as n5, and run r21's
sign-off passed it (``whole_signoff.rst``). Its own checks passed: the repair check of its last
repair stage, all eight targets, the per-lane report, the scan and macro shift simulations, the
four-state reset check and the hand-off views read back with 0 faults.

================================ ============ ============
Figure (ss)                      r19          r20
================================ ============ ============
core clock insertion (nominal)   3.342 ns     3.093 ns
core clock skew (nominal)        0.516 ns     0.351 ns
lane clock insertion             1.658 ns     1.608 ns
lane spread                      0.374 ns     0.297 ns
Gray bus delay and skew          2.883, 0.374 2.686, 0.789
NCO frequency, Ka and X          1.625, 1.573 1.429, 1.304
NCO phase, Ka and X              2.028, 1.903 1.885, 2.340
least gate enable slack          1.119 ns     1.733 ns
================================ ============ ============

The core skew now meets the plan's aim of 0.40 ns with the tree script and settings of r19, so the
change comes with the placement at the lower density; which taps gained was not examined. The NCO paths keep more than 1.3 ns at ss, on the hand-off parasitics
(``make path-classes-routed``).
