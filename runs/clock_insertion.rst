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
flow's extraction. The trials t1 to t5 ran on the placement of commit ``dd2e39d``, and t6 and
t7 on the placement after the lane capture change and the end gaps of the record column.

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
=== ============================================================= ================== ================

In t2 the builder left each gate driving over a thousand registers without a buffer. In t3 and
t4 it hung the gate copies under leaf buffers like registers, so a gated register saw a leaf
buffer and a gate (0.55 ns at ss) in a row, and it could not balance them (0.64 ns of skew in its
own estimate for t4). Moving the copies one level up (part of t3) made the gated registers 0.8 ns
early and the others late. Separate trees below the gates were not balanced against the rest, and
the latest register came at 7.8 ns.

Outcome
-------

The flow keeps the stock trees of t6 with the root buffer left out. The leaves then had to aim at
0.20 ns of slew at ss, because at 0.25 ns eight register clock pins reached 160.6 ps at tt in run
r10 (limit 150 ps), and that adds about 0.6 ns to the insertion. The target stays missed, with the
figure of the last whole run in ``signoff/pending`` under ``core_clock_insertion``. Three
well-founded attempts (t1, t3 and t5) have not met it. Meeting it would take a tree built by hand
from the muxes with the gates at the leaves, or clock gates split in the RTL so that no gate has a
subtree deeper than one level.
