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

Outcome
-------

The flow keeps the builder's trees with the root buffer left out and inverters among the tree's
cells (t10), and the leaves aim at 0.22 ns of slew at ss for the 150 ps clock pin slew limit at
tt. Six different attempts have not met the
3.5 ns target: the builder's own gate copies (t1), gate copies at the leaves under the builder
(t3, t5 and t8), leaves tuned for slew (t6, t7), a tree built by script with a planned trunk and
the gates at the leaves (t9), inverters in the builder's tree (t10 to t12), and an inverter trunk
in the scripted tree (t13, judged at placement). The stage tables show the limit: at ss each cell of the tree
costs 0.35 ns to 0.45 ns at the loads that keep the slews in bounds, and the distance from the pin
and the number of sinks need about ten of them. The target stays listed in ``signoff/pending``
under ``core_clock_insertion`` with the figure of the last whole run.
