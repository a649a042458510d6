Core clock insertion
====================

The specification allows 3.5 ns of core clock insertion at ss. Run r10 (commit ``dd2e39d``)
measured 3.72 ns of mean arrival at the core registers by the sign-off command, and the
project's own measurement gave 3.98 ns at the latest sink with the derates of the constraints.
The core tree has eight cell stages from the pin, each 0.4 ns to 0.6 ns at ss, and the three
clock gates (filter datapath, and the correlator bank of each channel) stand about 2 ns into it
with a subtree of three levels below each. The tree builder pads the free branches to the depth
of the gated ones.

Trials
------

Each trial ran the clock tree stage on the placement of the same netlist and was judged by the
builder's own estimate and, where it was routed, by ``make targets`` at nominal delays on the
flow's extraction. The trials t1 to t5 ran on the placement of commit ``dd2e39d``, t6 and
t7 on the placement after the lane capture change and the end gaps of the record column, and t8
and t9 on the flow of commit ``ae76d18`` (floorplan of run g4), against its stock tree at 4.735
ns and 0.242 ns, and t10 to t12 on the flow of commit ``a3ceaeb`` with the antenna and slew
stages, against its stock tree at 4.702 ns and 0.264 ns, and t13 on the flow of commit
``7e56d52``.

=== ============================================================= ================== ================
Run Change to the tree                                            Insertion, ss (ns) Skew, ss (ns)
=== ============================================================= ================== ================
t1  the builder's own copies of clock gates                       3.77 (no copy made) 0.52
t2  the three gates marked as leaves of the tree                  16.7 to 22.3       5.6
t3  own copies of each gate, one for every 14 nearby registers,   3.61 routed        0.31
    trees from the clock muxes only
t4  t3 on the placement of t6                                     4.36 routed        0.43
t5  own copies for every 200 registers, stock trees               3.83 routed        0.43
t6  stock trees, no root buffer between the core clock pin and    3.62 routed        0.25
    its mux
t7  t6 with the leaves at 0.20 ns of slew, as the clock pin slew  4.2 to 4.5         0.25
    limit at tt needs
t8  own copies of each gate for every 16 registers within 150 um, 4.786 routed        0.377
    stock trees, on the floorplan of run g4
t9  tree built by script: leaf groups, two local levels, 8 taps   4.777 routed        0.839
    and a trunk of 3 stages, gate copies of t8 at the leaves
t10 stock trees with ``clkinv_8`` and ``clkinv_16`` among the    4.000 routed        0.221
    tree's cells
t11 stock trees of inverters alone                                4.045 routed        0.424
t12 t10 with the gate copies of t8                                4.401 routed        0.443
t13 t9 with a trunk of four ``clkinv_16`` stages, 16 taps, one   3.92 placed         0.93
    local level and ``clkbuf_16`` leaves, after finding T1
=== ============================================================= ================== ================

In t2 the builder left each gate driving over a thousand registers without a buffer. In t3 and
t4 it hung the gate copies under leaf buffers like registers, so a gated register saw a leaf
buffer and a gate (0.55 ns at ss) in a row, and it could not balance them (0.64 ns of skew in its
own estimate for t4). Moving the copies one level up (part of t3) made the gated registers 0.8 ns
early and the others late. Separate trees below the gates were not balanced against the rest, and
the latest register came at 7.8 ns.

Where the time goes
-------------------

``make targets`` now writes the stage table of the latest and the earliest core sink at ss
(``clock_stages.rpt``). On the builder's tree of the current floorplan (run t8's reference, the
flow of commit ``ae76d18`` routed with the flow's extraction), the latest register sits 13 cells
from the pin:

.. code-block:: text

    stage  cell                            master       slew   delay fanout load_pf length_um
        1  u_core_clock_mux.u_mux          mux2_8       0.060  0.355      1   0.046    241.6
        2  clkbuf_0__000513_               clkbuf_16    0.158  0.327      1   0.075    406.1
        3  clkbuf_2_0_0__000513_           clkbuf_16    0.143  0.411      2   0.162    954.6
        4  clkbuf_3_1_0__000513_           clkbuf_16    0.265  0.440      2   0.142    782.1
        5  clkbuf_4_1_0__000513_           clkbuf_8     0.239  0.414      2   0.073    296.4
        6  clkbuf_5_2_0__000513_           clkbuf_16    0.210  0.337      2   0.062    332.7
        7  clkbuf_6_4__f__000513_          clkbuf_8     0.123  0.240      2   0.011     14.1
        8  clkbuf_leaf_0__000513_          clkbuf_8     0.064  0.215      2   0.012     17.2
        9  u_filter.datapath_gate.u_gate   sdlclkp_4    0.066  0.309      1   0.010      9.8
       10  clkbuf_0__000514_               clkbuf_16    0.092  0.450      4   0.221   1099.3
       11  clkbuf_2_3_0__000514_           clkbuf_16    0.347  0.381      3   0.049    132.6
       12  clkbuf_3_7__f__000514_          clkbuf_16    0.107  0.366     12   0.133    438.4
       13  clkbuf_leaf_59__000514_         clkbuf_8     0.223  0.393     17   0.065    178.7
    total 4.735

Each cell costs 0.21 ns to 0.45 ns at ss and the wires add 0.1 ns in all. The builder joins its
branches in twos, so the tree has nine levels above the leaves for 13,059 sinks, and the filter
gate stands at level 9 with four levels below it. The earliest sink (the state macro's port-1
clock) also passes 13 cells, four of them with fanout 1 and a load under 0.01 pF, which the
builder adds to balance it against the gated branch. Without derates the tree spreads over 4.493 to
4.735 ns (skew 0.242 ns), and with the 5% derates over 4.268 to 4.972 ns (skew 0.704 ns). At ff
the figures are 1.628 to 1.719 ns and 1.547 to 1.805 ns.

Trials t8 and t9
----------------

Trial t8 copied each clock gate before the tree, so that each copy drove at most 16 registers
within 150 um with no buffer behind it (275 copies of ``sdlclkp_4``), and left the tree to the
builder. Routed, its latest register came at 4.786 ns and its earliest at 4.409 ns (skew 0.377
ns). The builder still made 13 levels, because it pads every branch to the depth of the deepest.

Trial t9 built the core tree by script as a structure. Registers and macro clock pins were grouped
by place, at most 20 within 250 um under a ``clkbuf_8``, with the gate copies of t8 at the same
level. Two local levels of ``clkbuf_16`` took at most 8 and then 4 inputs each, the last level was
split by bisection into 8 equal groups under taps, and a trunk of three ``clkbuf_16`` stages
joined the taps in pairs, each trunk cell midway between the two that it drives, with double
spacing on met3 and met4. Every register therefore saw 8 cells from the pin, against 13. Routed,
the latest register came at 4.777 ns and the earliest at 3.937 ns (skew 0.839 ns; with the
derates 3.741 to 5.016 ns). The stage table of the latest sink shows why fewer cells did not give
less delay:

.. code-block:: text

    stage  cell                          master       slew   delay fanout load_pf length_um
        1  u_core_clock_mux.u_mux        mux2_8       0.060  0.591      1   0.178    916.3
        2  core_clock_trunk_2_0          clkbuf_16    0.471  0.792      2   0.414   2570.4
        3  core_clock_trunk_1_1          clkbuf_16    0.639  0.597      2   0.140    775.1
        4  core_clock_trunk_0_2          clkbuf_16    0.237  0.490      2   0.196   1212.2
        5  core_clock_tap_5              clkbuf_16    0.312  0.517      3   0.190   1007.8
        6  core_clock_local_2_16         clkbuf_16    0.303  0.548      4   0.227   1199.3
        7  core_clock_local_1_76         clkbuf_16    0.356  0.547      8   0.202    875.9
        8  core_clock_local_0_413        clkbuf_8     0.320  0.521     20   0.113    341.4
    total 4.777

With fewer levels each cell drives more wire. At ss a ``clkbuf_16`` takes about 0.2 ns unloaded
and about 1.8 ns per pF, and its output slew grows with the load, which slows the next cell too.
The root drove 2,570 um of trunk (0.41 pF) in 0.79 ns with 0.64 ns of slew at the next cell, and
the local levels 0.2 pF each in 0.55 ns. A tree of this die must cover about 2,900 um from the
pin at the middle of the west edge to the north-east record macros and fan out to 13,059 sinks.
With each cell held near 0.1 pF (0.35 ns to 0.40 ns) that takes about ten cells, and with fewer,
heavier cells the sum stays near 4.5 ns. Placement-stage variants of t9 with other group sizes
(trunk fanouts of 2 to 6) gave latest arrivals of 5.0 ns to 6.0 ns in the placement estimate, and
a variant that limited each group by its estimated load split the leaves into over 1,000 groups and
came at 7.7 ns. Trial t9 also left 0.84 ns of skew, against 0.24 ns for the builder, because its
groups carry unequal loads.

The scripts of t8 and t9 are not kept in the flow. Neither met 3.5 ns, and both were worse than
the builder in skew.

Trials t10 to t12
-----------------

The review of t9 (``doc/design_review.rst``, finding T1) showed that a ``clkbuf_16`` stage costs
about 0.2 ns before any load, because a buffer is two inverters, while a ``clkinv_16`` costs about
half of that. Trial t10 let the builder use ``clkinv_8`` and ``clkinv_16`` besides the buffers. The
tree kept 13 cells to the latest register, but its inverter stages took 0.15 ns to 0.29 ns, and
the latest register came at 4.000 ns against 4.702 ns (skew 0.221 ns against 0.264 ns; with the
derates 3.590 to 4.200 ns, and at ff 1.382 to 1.465 ns nominal). The sign-off slack, clocks and
electrical checks passed on it in both modes, with setup at +1.162 ns and hold at +0.169 ns, so
the scan clock delay cells on the lane muxes still suit the shorter core tree. A tree of inverters
alone (t11) came at 4.045 ns with 0.424 ns of skew, and t10 with the gate copies of t8 (t12) at
4.401 ns, because the builder again padded every branch to the deepest. The flow takes t10.

Trial t13 followed the fix of finding T1 in the review: the tree of t9 with its root and trunk
made of four ``clkinv_16`` (an even number, so that the registers still see the rising edge), 16
taps of ``clkbuf_16``, one local level of at most 7 and ``clkbuf_16`` leaves of at most 20
registers. At the placement estimate its sinks spread over 2.99 to 3.92 ns at ss without derates.
The trunk inverters took 0.18 ns to 0.40 ns each, but the mux (0.60 ns on 0.198 pF of wire to the
root), the root (0.57 ns on 0.446 pF), the heaviest tap (0.58 ns on 0.336 pF) and the local cell
behind it (0.60 ns at 0.51 ns of input slew) kept the latest sink near 3.9 ns, and the unequal
loads gave 0.93 ns of skew, against 0.6 ns. It was not routed. Meeting both limits would take
loads matched by delay at every level (finding T2), which the project has not built.

Trials t14 to t18: the designed tree
------------------------------------

The stage tables of t9 and t13 showed that their slow stages were cells driving too much wire or
too many pins, not the number of cells. The tree of the flow (``flow/core_clock_tree.tcl``) is
therefore designed stage by stage from the kit's ss tables. Every sink passes the same classes of
cell, and delay is matched at the taps and leaves by cell size:

- the clock mux at the west pin, which drives only the first spine inverter beside it;
- the spine, one ``clkinv_16`` that drives the 800 um to the root;
- a binary trunk of seven levels of ``clkinv_16`` over 128 taps, each node at the midpoint of its
  two halves, split into one inverter per arm wherever the two arms of a level exceed 600 um;
- 128 ``clkbuf_16`` taps over groups of leaves of equal estimated load, each leaf weighed by its
  input capacitance and the wire to its nearest neighbour;
- 570 ``clkbuf_16`` leaves of at most 0.09 pF estimated, and 474 copies of the clock gates
  (``sdlclkp_4``) of at most 0.035 pF at the gated registers, with lone registers joined to the
  nearest cluster where the joint estimate stays within a quarter over the limit.

After legalization, and again on the global routes, every tap and leaf starts at its largest size
and one whose leaf outputs see the clock early is made smaller (``clkbuf_8`` to ``clkbuf_1``,
``sdlclkp_2`` and ``sdlclkp_1``), first against the latest leaf of its tap, then the taps against
the latest leaf of all, then the leaves again. A step is kept only while the leaf outputs stay
10 ps under the latest and their slew within 0.22 ns at ss. The spine and trunk nets carry double
spacing on met3 and met4.

======= ============================================================= ================== ============= ==============
Trial   Change                                                        Insertion, ss (ns) Skew, ss (ns) Judged on
======= ============================================================= ================== ============= ==============
t14a    trunk of 128 taps, leaves of 0.10 pF, no matching             3.473              0.434         placement
t14b    repeaters on every arm longer than 400 um                     3.678              0.371         placement
t14c    split nodes, taps by nearest-neighbour weight, matching       3.118              0.364         placement
t14     t14c with lone registers joined to a cluster                  3.212              0.393         routed
t15     t14 matched again on the global routes, setup margin 0.2 ns   3.182              0.333         routed
t16     t15 with free leaves of 0.11 pF and gated leaves of 0.025 pF  3.336              0.417         routed
t17     t15 with taps of their own for each gate's copies             3.239              0.555         placement
t18     t15 with the lane scan clock delay cells derived              3.188              0.361         routed
======= ============================================================= ================== ============= ==============

The placement figures come from the tree stage's own stage tables (``build/cts/clock_stages.rpt``),
the routed ones from ``make targets`` on the flow's extraction, all at nominal delays. Repeaters
(t14b) added a stage at 0.15 ns to 0.24 ns on every path and saved less on the loads. Heavier free
leaves (t16) were slower, and taps of gated leaves alone (t17) left a lone macro pin on a tap of its
own and one tap of 0.27 pF. Neither was kept. The flow is t18, and its earlier states differ from it
by the settings and the few lines that the table names; they are not kept as scripts.

Trial t15 was the first to pass the sign-off slack, electrical, antenna, equivalence, structure and
crossings checks in both modes, with the copies of the clock gates proved as enables. Its clocks
check failed one item: in shift mode a Ka lane flop on a scan port came 1.435 ns after the mean of
the port registers, against 1.2 ns, because the delay cells on the lane mux still followed the
core registers' mean of the placement estimate. Trial t18 derives the cells against the port
registers at both corners and again on the extracted routes, and passed the clocks, slack,
electrical and antenna checks (setup +0.975 ns, hold +0.125 ns). A first state of t18 held the
scan clock's own net by ``dont_touch``, and the repairs could not buffer it, so its electrical
check failed on 2.26 ns of slew at the Ka delay cell. The net is now left to the repairs.

Stage budget
~~~~~~~~~~~~

The budget follows the latest sink of t18, stage by stage, with each cell's delay and output slew
read from the kit's ``sky130_fd_sc_hd__ss_100C_1v60`` tables for the rising clock edge at the load
of its routed net, each stage taking the slew that the tables give for the one before, and the
clock pin slew read from ``tt_025C_1v80``. The wire delays are the timer's.

=============== ============= ========= ========= ========== ========= ========== ========
Class           Cell          Load (pF) Wire (um) Delay (ns) Slew (ns) Wire (ns)  Sum (ns)
=============== ============= ========= ========= ========== ========= ========== ========
pin             port          0.008     17                             0.035      0.035
mux             ``mux2_8``    0.046     32        0.357      0.164     0.002      0.394
spine           ``clkinv_16`` 0.221     797       0.274      0.242     0.029      0.697
trunk 0 (arm)   ``clkinv_16`` 0.303     1,404     0.348      0.303     0.066      1.111
trunk 1 (arm)   ``clkinv_16`` 0.154     360       0.277      0.193     0.012      1.400
trunk 2 (arm)   ``clkinv_16`` 0.150     417       0.220      0.166     0.014      1.634
trunk 3 (arm)   ``clkinv_16`` 0.078     232       0.164      0.105     0.004      1.802
trunk 4         ``clkinv_16`` 0.159     470       0.185      0.168     0.006      1.993
trunk 5         ``clkinv_16`` 0.228     369       0.281      0.249     0.008      2.282
trunk 6 (arm)   ``clkinv_16`` 0.026     135       0.144      0.074     0.001      2.427
tap             ``clkbuf_8``  0.104     460       0.399      0.290     0.002      2.828
leaf            ``clkbuf_4``  0.051     239       0.483      0.258     0.005      3.316
=============== ============= ========= ========= ========== ========= ========== ========

The tables give 3.316 ns for this path, 0.18 ns inside the limit, and the timer 3.188 ns, because
the wire softens the slews that the tables take at face value. Each of the timer's stages lies
within 0.04 ns of the tables. The leaf's clock pin slew at tt reads 0.162 ns from the tables at
the ss load of its net (0.051 pF), over the 150 ps of the sign-off rule, while the sign-off
clocks check, on its own extraction at tt, passed every clock pin of t18.

The classes do not all take their largest loads on one path. Stacked at the largest load of each
class in the routed layout of t18 (spine 0.215 pF, trunk levels 0.290, 0.154, 0.165, 0.099, 0.155,
0.230 and 0.149 pF, tap 0.206 pF at ``clkbuf_16``, leaf 0.098 pF at ``clkbuf_16``, gated leaf
0.040 pF at ``sdlclkp_4``), the cells alone sum to 3.309 ns at a free leaf and 3.395 ns at a
gated leaf, and with the 0.148 ns of wire delay of the latest path to 3.46 ns and 3.54 ns. The
gated stack is over the limit, so the budget by class is not a bound: the limit holds on the
real paths, whose loads do not meet at their maxima, and not by construction.

Latest and earliest sinks of t18, routed, as ``make targets`` writes them:

.. code-block:: text

    stage  cell                                master       input slew  delay  fanout load_pf length_um
        1  u_core_clock_mux.u_mux              mux2_8       0.060       0.357       1   0.046      32.1
        2  core_clock_spine_0                  clkinv_16    0.160       0.247       2   0.221     797.3
        3  core_clock_trunk_arm_1              clkinv_16    0.243       0.311       2   0.303    1403.8
        4  core_clock_trunk_1_arm_1            clkinv_16    0.327       0.270       2   0.154     360.2
        5  core_clock_trunk_1_1_arm_0          clkinv_16    0.191       0.212       2   0.150     416.7
        6  core_clock_trunk_1_1_0_arm_1        clkinv_16    0.166       0.158       1   0.078     231.6
        7  core_clock_trunk_1_1_0_1            clkinv_16    0.099       0.178       2   0.159     469.8
        8  core_clock_trunk_1_1_0_1_0          clkinv_16    0.165       0.259       4   0.228     369.0
        9  core_clock_trunk_1_1_0_1_0_0_arm_1  clkinv_16    0.232       0.140       1   0.026     135.1
       10  core_clock_tap_105                  clkbuf_8     0.069       0.394       4   0.104     460.3
       11  core_clock_leaf_291                 clkbuf_4     0.287       0.479       4   0.051     239.0
    total 3.188

    stage  cell                                master       input slew  delay  fanout load_pf length_um
        3  core_clock_trunk_arm_0              clkinv_16    0.243       0.279       2   0.236    1017.6
       10  core_clock_tap_41                   clkbuf_16    0.067       0.314       7   0.102     452.3
       11  core_clock_leaf_186                 clkbuf_8     0.180       0.347      10   0.050     141.6
    total 2.826

The latest path's tap and leaf were both made smaller by the matching, and they came out latest
after routing: the matching is done on the global routes and kept 10 ps under the latest leaf
output there, while a ``clkbuf_4`` gains about three times as much delay as a ``clkbuf_16`` for the
same added load (design review, finding T9).

The earliest sink comes at 2.826 ns (skew 0.361 ns). With the 5%
derates the tree spreads over 2.685 to 3.347 ns (skew 0.662 ns), and at ff over 1.094 to 1.219 ns
nominal. The derates add 5% of the sum of the two arrivals, about 0.3 ns, so the derated skew
stays under 0.6 ns only below about 0.29 ns of nominal skew. The matching cannot slow a heavy
``clkbuf_16`` leaf in the same tap as a gated copy, because a smaller cell breaks its slew limit,
and these leaves make the early tail (about 30 sinks under 2.86 ns). At the two cluster limits a
``sdlclkp_4`` is still 0.08 ns slower than a ``clkbuf_16``, so a tap that holds both kinds keeps that
much skew (finding T11).

Lane scan clock delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode the scan clock reaches the lane registers through their short trees and the core
registers through the core tree, and the scan ports are timed against the mean arrival of the 93
registers on port paths. The shift stage (``flow/shift_hold.tcl``) places one
``dlygate4sd3_1`` beside each lane mux, measures it, and sets the count that keeps the lane's port
registers nearest the mean of the others at both corners. The shift ECO
(``flow/eco_shift.tcl``) measures again on the extracted routes and adds or takes away cells at the
mux. On t18, whose core tree is 0.81 ns shorter than that of t10, the derivation gives one cell on
the Ka mux and two on the X mux, against the two and four that were set by hand for t10:

.. code-block:: text

    ka lane slow: 2 port registers at 4.471 ns with 1 cells, the others at 4.022 ns, 1.184 ns a cell, 1 cells wanted
    ka lane fast: 2 port registers at 1.577 ns with 1 cells, the others at 1.521 ns, 0.409 ns a cell, 1 cells wanted
    x lane slow: 2 port registers at 3.900 ns with 2 cells, the others at 4.034 ns, 1.123 ns a cell, 2 cells wanted
    x lane fast: 2 port registers at 1.405 ns with 2 cells, the others at 1.525 ns, 0.383 ns a cell, 2 cells wanted

Outcome
-------

The flow builds the core tree by its own script (t18). At ss its latest sink comes at 3.188 ns
against 3.5 ns, with 0.361 ns of skew against 0.6 ns at nominal delays, on the layout of t18. Thirteen earlier trees missed the insertion:
the builder's own gate copies (t1), gate copies at the leaves under the builder (t3, t5 and t8),
leaves tuned for slew (t6, t7), a tree built by script with a planned trunk and the gates at the
leaves (t9), inverters in the builder's tree (t10 to t12), and an inverter trunk in the scripted
tree (t13). With the 5% derates the skew reads 0.662 ns, against 0.610 ns for t10, and stays listed
as a weakness.
