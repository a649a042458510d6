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

Release run
-----------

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
