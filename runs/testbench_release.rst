Release 2.2: the testbench release
==================================

Release 2.2 changes the testbench, its patch for release 1.2 and the documents. Until then the sign-off
configurations of releases 1.2, 2.0 and 2.1 ran release 1.2's nine runs as their own bench and release 1.1's twelve
runs as an extra bench. The coverage and mutant checks counted both, but the release bars count the own bench alone,
and the gate-level runs took the nine runs only. The bench now runs several tests in one run, each from its own
power-up reset, so that each configuration's own bench of twelve runs holds every test. Three tests were added:
``lane_stops`` (finding L2), ``held_half`` and ``dump_requests``. The verification plan describes them (sections
*Runs*, *Sample format runs* and *Runs of release 2.2*).

Runs
----

==== ======================================================================== =========================================
Run  What was run                                                             Result
==== ======================================================================== =========================================
d0   the figures of the own bench alone, read from the notes of the sign-off  release 1.2, 2.0 and 2.1 below the bars,
     reports of r20 (releases 1.1, 1.2, 2.1) and w0 (release 2.0)             release 1.1 above them
d1   ``signoff run CONFIG --only lock,design,bench`` on the four              all pass, 5.2 to 11.2 s of RTL
     configurations, commit ``5748efe``                                       simulation
d2   ``--only lock,design,bench,gatesim,coverage,mutants`` on the four        coverage and mutants pass on all four;
     configurations, commit ``5748efe``, on the synthesized and final         gatesim fails one run of releases 1.2,
     netlists of r20 (1.1, 1.2, 2.1) and w0 (2.0)                             2.0 and 2.1
d3   ``dump_requests`` on releases 1.1, 1.2 and 2.1 at both grades' clocks,   passes on all, 17 of 17 requests per
     and on copies of release 2.1 with a low bit of the held tag cleared at   band after a dump; every copy with bit 1
     a gate tick without a dump                                               or 3 fails, bit 27 passes
d4   ``held_half`` and ``lane_stops`` on releases 1.2 and 2.1, and on copies  both pass; the early clear fails
     of release 1.2 with faults of the held half flag                         ``held_half`` in 16 of 32 steps
d5   every run of releases 1.2, 2.0 and 2.1 at RTL from random starts with    all pass
     seeds 1 to 6, commit ``1426a3f``
d6   ``signoff run signoff/cittern_nav.toml --release`` on r20's build of     SIGNOFF PASS, 29 checks
     release 1.1, commit ``0adc3a3``
d7   ``signoff run signoff/cittern_nav_90mhz.toml --release`` on release      SIGNOFF PASS, 29 checks,
                                                                              gate level on all twelve runs
     2.0's layout of w0, commit ``289b6e0``
r22  ``make signoff`` on a clean clone of commit ``289b6e0``, ``THREADS=8``   three layouts byte for byte as in r20;
                                                                              stopped, see below
r23  ``make signoff`` on a clean clone of commit ``4426a57``, ``THREADS=8``   SIGNOFF PASS for releases 1.1, 1.2 and
                                                                              2.1 with the release bars, every project
                                                                              check passed, exit 0, 2 h 43 min
==== ======================================================================== =========================================

The sign-off command refuses ``--release`` together with ``--only`` ("a release runs every check: drop --only"), so
the release bars were applied by whole runs (d6, d7 and r22). Run d2 applies the ordinary bars, which are the same
numbers, and with no extra bench it counts the own bench alone, as a release does.

Coverage and mutants
--------------------

======================================== ================ ================ ================ ================
Figure, own bench alone                  Release 1.1      Release 1.2      Release 2.0      Release 2.1
======================================== ================ ================ ================ ================
runs, before and after                   12, 12           9, 12            9, 12            9, 12
lines, before (d0)                       99.78%           91.9%            91.9%            92.1%
lines, after (r23; 2.0: d7)              99.78%           99.78%           99.78%           99.79%
branches, before                         99.42%           88.9%            88.9%            88.3%
branches, after                          99.42%           99.43%           99.43%           99.11%
mutants caught, before                   29 of 30         19 of 30         19 of 30         19 of 30
mutants caught, after                    29 of 30         29 of 30         29 of 30         27 of 30
control mutants caught, before           19 of 20         10 of 20         10 of 20         10 of 20
control mutants caught, after            19 of 20         19 of 20         19 of 20         20 of 20
gate-level items, before and after       24, 24           18, 24           18, 24           18, 24
RTL simulation of all runs, before       4.4 s            4.4 s            3.4 s            6.0 s
RTL simulation of all runs, after        6.3 s            10.4 s           10.8 s           12.9 s
======================================== ================ ================ ================ ================

The bars are 90% of lines and branches, 26 of 30 mutants and 14 of 20 in control logic. Before release 2.2, releases
1.2, 2.0 and 2.1 passed them only by counting the extra bench, and their figures with both benches were those of the
after rows. Each gate-level item is one run on one netlist, from three random starts and all ones.

Release 2.0 has the RTL of release 1.2, and its mutant draw and figures equal those of release 1.2 before and after.
The survivors are those of the full count before: bit 27 of the Ka held tag on every release, ``switch_late[6]`` on
releases 1.1, 1.2 and 2.0, and the two read register mutants of the state macro on release 2.1. ``make survivors``
and ``make proofs`` still answer them outside the count.

Gate-level fault of run d2
--------------------------

Run d2's gate-level check failed the random-start run ``resets,format_resets`` of releases 1.2, 2.0 and 2.1, on both
netlists, from random starts 1 and 3 (1.2) and 1 to 3 (2.0 and 2.1). Every other run passed::

    fail synth/test=resets,format_resets,verilator+rand+reset+2,verilator+seed+12: fails from seed1, seed3:
        BENCH FAIL: 186 errors in run resets,format_resets, after: 592711849 error: Ka record 1: sequence 1

The RTL failed the same way with seeds 1, 3, 4 and 5. The ``resets`` test ends with both channels sending records. When
it ended inside a record, the stream receiver kept the beats of the cut-off frame, the next test's power-up reset
marked it as cut by a reset, and the receiver then discarded the first record after the reset as the rest of it. The
next test saw the channel's second record first. The receiver now drops a cut-off frame between tests
(``tb/stream_monitor.sv``, commit ``1426a3f``), and run d5 passed every run from six random starts. The design was not
involved, and the layouts were not rebuilt for it.

Release run
-----------

Run r22 stopped at once in all three sign-off runs::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` had kept ``--record`` beside the new ``--release``. By then its three layouts were built, and their GDS
files had the SHA-256 sums of r20. The ``--record`` was taken out (commit ``4426a57``), and run r23 started again from a
clean clone. Its release runs compare their figures with ``runs/signoff.csv`` (the ``record`` check, 17 items each),
which r23 left unchanged.

Run r23 took 2 h 43 min (05:35 to 08:19) and ended with exit 0. The last lines of its three sign-off runs::

    SIGNOFF PASS cittern_nav: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cittern_nav_lane_format: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS cittern_nav_90mhz_low_power: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's folder, as in r20. The project's own checks that
follow passed on all three layouts, with these among their lines::

    the held half run passed release 1.2
    the held half run refused the early clear, as it must: 16 steps, first NCO word after a short lane cycle
        0.833 ns after a core clock edge: 0x1c reads 0x20000e00, expected 0x20000000 under mask 0xffffffff
    the tag probe refused the mutant, as it must: ... error: Ka record 19: time_tag 0x000003eb is -134217353 cycles
        after the previous one, expected 375.0

============================================= ================================================================
File                                          SHA-256 (r23, equal to r20)
============================================= ================================================================
``final/cittern_nav.gds`` (1.1)               ``ffc4299913af5adf4b7369806d17f15db2b34fb503da717488230703777934f7``
``lane_format/final/cittern_nav.gds`` (1.2)   ``2e5c5c2c2628b2f9630ab08893964c0e1d067848e30eccc039198e29313873ad``
``grade_low_power/final/cittern_nav.gds``     ``ffc2230fe55b2fec02a4ba1e9c0e051663ebf9be5657ccb9d3cc9422b2a420cb``
(2.1)
============================================= ================================================================

Release 2.1's sign-off figures in r23 equal those of r21 in every recorded figure (setup +1.047 ns at ss, hold
+0.159 ns, 108.94 mW, clock pin slew 134.9 ps, IR drop 0.134%); only the RTL simulation time differs. The target,
lane, Gray bus, clock tree, outline and hand-off path class reports of the three layouts are byte for byte those of
r20, so the layout picture of r20 (``doc/layout_routed.png``) stands.

Not run or not checked
----------------------

* Runs d3 and d4 were made partly in the project's simulator (``make held-half-fails`` and the mutant copies of d3),
  and partly in Verilator, which the sign-off command uses; the early clear and the Ka bit 3 copy failed in both.
* Only the first test of a run starts from a random or all-ones state.
* Trial release runs of releases 1.2 and 2.1 on r22's build, side by side with r23, were stopped before their end:
  the kernel's memory limit ended the first, and the second was stopped to leave r23 its memory. Their results are
  not used.
* CI (``.ci/run``) was not run on commit ``4426a57`` before landing. Its parts that the release changes were run on
  their own: the bench of all four configurations (d1), the mutant and coverage checks (d2) and
  ``make held-half-fails``.
