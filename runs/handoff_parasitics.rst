Hand-off parasitics against sign-off
====================================

The grade's routed path classes on the hand-off SPEF of run r17 put the worst path on a Ka
correlator sum at +0.466 ns, while sign-off gave +0.691 ns as the worst setup of the layout at ss.
Run h2 traced the difference. It took the grade's layout from a build of a clean clone of commit
``cabedf3``, whose path classes on the old hand-off SPEF equal those of r17 to the picosecond and
whose sign-off gives +0.691 ns of setup and +0.103 ns of hold, as r17 did. It then timed the same
paths with each SPEF in two sessions: the router's, as ``make path-classes-routed`` sets it up, and
a session of sign-off's own timer, set up as its timing script (the kit's SRAM Liberty, the grade's
functional SDC, propagated clocks, on-chip variation). Both read the same constraints, so the
derates, the uncertainty, the propagated clocks, CRPR and the library corner are the same. The
difference has two causes, and both lie mainly in the data delay.

Extraction
----------

The flow extracted the hand-off SPEF with the router's own extractor and the kit's max rules.
Sign-off extracts the final DEF with the open extractor that it runs, the same rules file, model
index 0 and the kit's via resistances, and keeps couplings over 0.1 fF, which both timers count to
ground. The rules and the corner are the same, but the two extractors differ:

=============================== ================ ================
Slow corner SPEF, 103,442 nets  Router           Sign-off
=============================== ================ ================
capacitance                     894.5 pF         824.0 pF
ground and coupling             619.5, 275.0 pF  511.8, 312.2 pF
resistance                      10.23 Mohm       10.60 Mohm
=============================== ================ ================

Net by net, the router reads 16.8% more capacitance and 3.5% less resistance on the median net. A
fit over all nets gives its excess as 0.29 fF for each pin of a net, nearly independent of the
length (0.30 fF on nets of two pins, 0.51 fF on three, 1.38 fF on six). Short nets are hit most
(34% on nets under 2 fF), and the correlator adders are chains of short nets. On the worst sign-off path, from ``u_x.u_range_correlators.quadrature_negated[1]``
to ``carries[38]``, the loads along the data path add up to 365.7 fF with the router's SPEF and
348.2 fF with sign-off's. The data arrives 0.113 ns later, both clock arrivals about 0.04 ns earlier
(the tree's wires have less resistance in the router's SPEF), and the slack moves by 0.114 ns.

None of the router's settings came close on the median net: its older extraction versions read
847.9 pF (8.4% over sign-off on the median net), ``-cc_model 1`` 844.9 pF (11%), ``-context_depth 0``
692.3 pF (8% under, with the 10th percentile 22% under), the database without metal fill 882.7 pF,
and ``-lef_res`` cut the resistance by 26%. The hand-off SPEF is therefore now extracted by the
open extractor that sign-off runs, on the final DEF, with the same rules and model index
(``flow/handoff_parasitics.tcl``, one corner a session, before the timing views). The layout stages
keep the router's extraction, which errs on the safe side.

Joint inputs
------------

The router's timer by default takes the inputs of a gate that carry one signal as switching
together (``tools/layout_hooks.tcl``), and sign-off times each input on its own. On the Ka path, from
``u_ka.u_range_correlators.carries[22]`` to ``highs[22][15]``, four adder and majority cells whose
inputs share a signal come out 50 to 58 ps slower, with the same loads and input slews. From the
two reports, router first:

.. code-block:: text

   0.0077    0.1580    0.4659   10.7418 ^ _098774_/COUT (sky130_fd_sc_hd__fa_1)
   0.0077    0.1550    0.4153   10.6914 ^ _098774_/COUT (sky130_fd_sc_hd__fa_1)
   0.0049    0.1245    0.3951   12.3888 ^ _106449_/X (sky130_fd_sc_hd__maj3_1)
   0.0049    0.1214    0.3409   12.1696 ^ _106449_/X (sky130_fd_sc_hd__maj3_1)

Together they cost that path 0.221 ns. The hand-off sessions (timing views, lane report, hand-off
check) and the routed path classes now time each input on its own, as sign-off does, through
``time_as_signoff``. The layout stages keep the default as a margin.

Figures
-------

Setup slack at ss in ns on the layout of h2, the same as r17's:

=========================================== ============ ============ ============ ============
Session and SPEF                            Ka sum       X sum        Worst        Hold
=========================================== ============ ============ ============ ============
router, router's SPEF (hand-off before)     +0.466       +0.576       +0.466       +0.100
router, sign-off's SPEF                     +0.595       +0.690       +0.595       +0.103
router, router's SPEF, joint inputs off     +0.691       +0.576       +0.528       +0.100
router, sign-off's SPEF, joint inputs off   +0.816       +0.691       +0.691       +0.103
sign-off session, router's SPEF             +0.691       +0.577       +0.529       +0.099
sign-off session, sign-off's SPEF           +0.816       +0.691       +0.691       +0.103
sign-off (whole run of the same layout)                               +0.691       +0.103
=========================================== ============ ============ ============ ============

The Ka sum is the path above to ``highs[22][15]`` and the X sum the worst sign-off path to
``carries[38]``. The Ka sum gains 0.129 ns from the parasitics and 0.221 ns from the joint inputs,
and so stops being the worst path. The X sum gains only from the parasitics (0.114 ns), and with
both changes the router gives sign-off's worst slack within 0.7 ps.

After the change, ``make handoff``, ``make path-classes-routed`` and ``make handoff-check`` on the
layout of h2 give:

============================================ ============== ==============
Figure                                       Before         After
============================================ ============== ==============
hand-off SPEF against sign-off's, both       not equal      equal on every
corners                                                     net
worst path class (``core_clk``)              +0.466         +0.691
Ka correlator sums                           +0.466         +0.693
X correlator sums                            +0.522         +0.691
NCO frequency step, Ka and X                 +0.904, +0.898 +1.154, +1.060
NCO phase, Ka and X                          +1.479, +1.937 +1.668, +2.112
``core_clk`` minimum period in the slow view 10.645 ns      10.420 ns
hand-off check                                              0 faults, 6.4 ps at most
============================================ ============== ==============

The hand-off check compares each view's port arcs with the block's own timing from the same SPEF,
and the largest difference is 6.4 ps (``scan_out[9]``, late, shift mode at ss). On the layout in
``build/grade_90mhz`` of the main checkout, whose clock tree predates the grade's two tree bounds,
the same change moves the worst path class from +0.206 ns to +0.376 ns, and sign-off gives
+0.377 ns there.

Not covered: the hand-offs of releases 1.1 and 1.2 were not rebuilt with the new extraction, and
their lane windows and Gray bus figures in the integration notes still come from the router's
extraction. The router's fast corner SPEF was not compared. Where the router's per-pin excess comes
from was not traced further.
