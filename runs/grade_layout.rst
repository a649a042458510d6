90 MHz grade: layout
====================

The grade runs every stage of release 1.1's flow, unchanged, in ``build/grade_90mhz`` with
``flow/grade_90mhz.tcl`` read over ``flow/settings.tcl``: the grade's functional constraints and
the slew bound below. Placement, the designed core clock tree, routing, the antenna and slew
repairs, fill and GDS came through at 90 MHz on the first pass (run v1), so the trials below are
about one clock tree rule. Figures are at ss with the 5% derates unless they say otherwise.

Placement
---------

Run p10 (``make RELEASE=2.0 place``) placed the grade on the outline of release 1.2. With ideal
clocks, scan flops, clock gates, the derates and the 0.4 ns uncertainty in, the worst setup is
+0.134 ns, 1.2% of the period, on a Ka correlator sum. The trial global route of the placement
stage found the design routable. The path classes at this point are in ``grade_synthesis.rst``.

First layout and the tap slew
-----------------------------

Run v1 went on through the tree, routing and the ECO stages to GDS in about seven minutes at eight
threads. After the tree the flow read +0.309 ns, after routing +0.310 ns and after the last repair
+0.222 ns, with hold at +0.119 ns and more at both corners, a global route overflow of one track
at a macro corner and no router violation.

Its whole sign-off run (build ``build/grade_90mhz``, commit ``c797501``) failed three checks. The
first was ``electrical``::

    FAIL  electrical   17 of 19 items passed
    core_clock_tap_46/X                     0.500000    0.549588   -0.049588 (VIOLATED)
    core_clock_leaf_559/A                   0.500000    0.550173   -0.050173 (VIOLATED)

The tree script builds every tap and leaf at its largest size and then makes the early ones
smaller while their leaves' outputs keep within the tree's slew aim of 0.22 ns. That rule reads the
slew at the leaves' outputs and never at the tap's own. ``core_clock_tap_46`` serves a group whose
leaves lie about 340 um west of it and one leaf 440 um south-east, and as a ``clkbuf_8`` it drove
them at 0.516 ns in the flow's extraction and 0.550 ns in sign-off's. A second tap, a ``clkbuf_4``
on eleven gate copies, stood at 0.512 ns in the flow and within the limit at sign-off.

The fix is a bound on each resized cell's own output, off for releases 1.1 and 1.2
(``core_match_own_slew`` in ``flow/settings.tcl``), so that their layouts stay as they were
built. The run also failed ``record``, because the table of sign-off figures had no rows of the
grade yet, and ``clocks`` by a leaf::

    FAIL  clocks       14 of 16 items passed
    fail slew/func/tt_025C_1v80: 153.79 ps (at most 150), u_x_records.window_record[78]$_DFFE_PP0P_/CLK; 12 of 13525 pins over

``core_clock_leaf_280`` had been made a ``clkbuf_8`` while its output stayed within the 0.22 ns
aim at ss in the flow, and sign-off read 154 ps at tt on its twelve registers against 150 ps.
Release 1.2's worst clock pin was 144.6 ps. The grade therefore holds the leaves to 0.20 ns at ss
(``core_match_slew``), which kept that leaf at ``clkbuf_16``. Runs v2 to v4 were judged by the
sign-off slack, clocks and electrical checks and by ``make targets``.

============================ ============ ============ ============ ============
Figure                       v1           v2           v3           v4
============================ ============ ============ ============ ============
own output bound (ns)        none         0.22         0.4          0.4
leaf output bound (ns)       0.22         0.22         0.22         0.20
steps to smaller cells       443          326          433          299
flow setup after repair      +0.222       +0.232       +0.510       +0.470
sign-off ``electrical``      fails        passes       passes       passes
sign-off ``clocks``          fails        passes       fails        passes
sign-off setup at ss         +0.377       +0.443       +0.673       +0.691
sign-off hold at ss          +0.112       +0.133       +0.108       +0.103
core clock insertion         3.295        3.282        3.289        3.253
core clock skew              0.390        0.572        0.514        0.462
core clock skew, derated     0.700        0.872        0.817        0.764
============================ ============ ============ ============ ============

Insertion and skew are those of ``make targets`` at ss, nominal and with the derates. The bound at
the tree's own aim of 0.22 ns (v2) kept 117 more taps and leaves at a larger size, so that the
early leaves stayed early and the skew rose to 0.572 ns, close to its 0.6 ns limit. The bound of
0.4 ns (v3) keeps 0.1 ns below the limit for the 7% by which sign-off read the tap above the flow,
and stops the tap of v1 at ``clkbuf_16``. In v3 leaf 280 was again a ``clkbuf_8`` and read 160 ps.
Run v4 has both bounds.

The skew moves by more than the rules explain: v1 and v3 made nearly the same number of cells
smaller and differ by 0.12 ns. In v3 the latest register hangs on ``core_clock_tap_127``, whose
routed net to its four leaves is 1,275 um long (0.454 ns in the tap), while the earliest hangs on a
tap with 508 um. The taps stand at the centres of groups of equal estimated load, and where a
group spreads over a sparse part of the core its tap drives a long net that the delay matching on
global routes can only partly offset. The derated skew stays over 0.6 ns in every run, as in
release 1.2 (0.661 ns).

Clock tree and scan delay cells
-------------------------------

The tree script sizes the grade's tree from its own sinks, 13,079 on the core clock as in release
1.2. Its stage budget, from ``make targets`` on the routed layout of v4, to the latest sink at ss
at nominal delays:

.. code-block:: text

   stage  cell                                master             delay  length_um
       1  u_core_clock_mux.u_mux              mux2_8             0.372       78.2
       2  core_clock_spine_0                  clkinv_16          0.252      745.1
       3  core_clock_trunk_arm_1              clkinv_16          0.309     1443.5
     4-9  six trunk levels                    clkinv_16          1.255
      10  core_clock_tap_127                  clkbuf_16          0.450     1275.6
      11  core_clock_leaf_552                 clkbuf_16          0.393      169.2
          total with wires                                       3.253

The lane scan clock delay cells came out at one on the Ka mux and two on the X mux, as in release
1.2, from the shift stage and again from the extracted routes.

Run lists
---------

``scripts/grade_design.py`` writes the grade's design file and the two lists side by side in
``build/grade_90mhz/run_lists.rst``. Each run of release 1.2 is kept with its own plusargs, and the
grade's clocks go ahead of them.

======================= ========================= =========================================
Run                     Release 1.2 (core, lanes) 90 MHz grade (core, lanes)
======================= ========================= =========================================
``format_workload``     13.333, 16.666            11.111, 13.888
``format_capacity``     13.333, 13.888            11.111, 11.574
``model`` (3 cases)     13.333, 16.666            11.111, 13.888
``formats``             13.333, 16.666            11.111, 13.888
``format_locked``       13.333, 16.666            11.111, 13.888
``format_resets``       13.333, 16.666            11.111, 13.888
``format_resets``       13.333, 16.666            11.111, 13.888, random start, seed 12
``lane_phases``         13.333, 16.666            11.111, 13.888
``lane_phases``         13.333, 13.888            11.111, 11.574
======================= ========================= =========================================

The release 1.1 bench, an extra bench of the grade's configuration, keeps its twelve runs the same
way: ``capacity`` at 11.111 ns and 11.574 ns, and ``workload``, ``model``, ``resets`` (twice),
``phases``, ``review``, ``banks``, ``breaks``, ``registers``, ``stream`` and ``arithmetic`` at
11.111 ns and 13.888 ns. Run b1 gave ``bench_channel_msps`` 72.0045 and ``bench_capacity_msps``
86.3975, against 71.96 and 86.28.

Path classes on the routed layout
---------------------------------

``make path-classes-routed`` times the routed layout of v4 with its clock tree and the hand-off SPEF
of the slow corner (the flow's extraction), at ss with the derates. The NCO paths of both channels:

=================== ============ ============ ===================================================
Class               Ka           X            Release 1.2 at 13.333 ns, Ka and X (r14 hand-off)
=================== ============ ============ ===================================================
NCO frequency       +0.904       +0.898       +1.526, +1.556
NCO cycle count     +1.244       +1.180       +1.783, +1.890
NCO phase           +1.479       +1.937       +2.056, +3.027
register read-back  +0.865       +0.953
correlator sums     +0.466       +0.522
=================== ============ ============ ===================================================

The frequency step and phase accumulation still close in one core cycle, with 0.9 ns to spare on
a period 2.222 ns shorter. The shared classes: SRAM read data +1.860 ns, register port outputs
+1.105 ns, exciter outputs +1.099 ns, record stream outputs +1.748 ns, port inputs +1.053 ns, lane
capture +1.323 ns. The worst path on this SPEF is a Ka correlator sum at +0.466 ns, while
sign-off gives +0.691 ns as the worst setup of the whole layout. The difference came from the
router's extraction and from the router's timing of gate inputs that carry one signal. Since run h2
the hand-off follows sign-off in both, and the same layout reads +0.691 ns on its worst path class,
+0.693 ns on the Ka sums and +1.154 ns and +1.060 ns on the NCO frequency steps
(``handoff_parasitics.rst``).
