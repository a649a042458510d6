Releases 1.3 and 2.3: the RTL fixes
===================================

Releases 1.3 and 2.3 fix four defects of the RTL, seen at the pins of releases 1.1 to 2.2. The combined range chip
had every CCSDS component positive, so the acquisition kept a wrong phase for C3, C4 and C6 and the regenerated chips
were not the T4B code. A ``PRED_SELECT`` write could wait for ever when every update ended in the cycle of a Ka dump,
and the register port with it. A stop requested in the cycle of an update start stopped the filter at once while the
update ran on. ``CARRIER_GAIN`` and ``CHIP_GAIN`` read back their unnamed bits 7:5. The fixes are
``eco/fixes_rtl.patch``, with the model and bench in ``eco/fixes_model.patch`` and ``eco/fixes_bench.patch``, applied
after the patches of release 1.2 (release 1.3, 75 MHz) and of release 2.1 (release 2.3, 90 MHz). Both are laid out
from synthesis, so release 1.2's ECO on release 1.1's layout is no longer built by ``make signoff``.

Runs
----

==== ======================================================================= ==========================================
Run  What was run                                                            Result
==== ======================================================================= ==========================================
a1   release 1.3 to the last repair, commit ``2308a04``, release 1.1's        repair check misses hold at ss, -0.075 ns
     settings with its outline                                                on the X lane's falling-edge capture flops
a2   release 2.3 to GDS, commit ``2308a04``                                   repair check passes; its sign-off run was
                                                                              stopped, see below
a3   release 1.3 with release 2.1's lane roots and lane data buffers          repair check passes, hold +0.118 ns at ss
a4   release 1.3 on the changed stop rule, commit ``104b885``                 repair check misses the slew of tap 47's
                                                                              leaves, 0.560 ns at ss
a5   release 2.3 on the changed stop rule, commit ``104b885``                 repair check passes; released layout
a6   release 1.3 with each resized tap held to 0.4 ns, commit ``1dc6389``     repair check passes; released layout
d8   the four new tests on the sources of releases 1.2, 1.3, 2.1 and 2.3      each fails on 1.2 and 2.1 and passes on
                                                                              1.3 and 2.3
r24  ``signoff run signoff/cittern_nav_90mhz_fixes.toml --record`` on a5,     SIGNOFF FAIL: gatesim fails one run from
     commit ``1dc6389``                                                       random start 3; 28 checks pass
d9   ``--only gatesim`` on a5 with the breaks test's longer passes, commit    24 of 24 items pass
     ``f1a30b0``
r25  ``signoff run signoff/cittern_nav_fixes.toml --record --only`` the ten   all ten pass
     checks that give the recorded figures, on a6, commit ``f1a30b0``
j1   the project's layout checks of release 1.3 on a6                         all pass
j2   the project's checks of release 2.3 on a5, with the release comparison,  all pass
     macro gate proof, survivors and held half
r26  ``signoff run signoff/cittern_nav_90mhz_fixes.toml --release`` on a5,    SIGNOFF PASS, 30 checks
     commit ``9d64b42``
r27  ``signoff run signoff/cittern_nav_fixes.toml --release`` on a6, commit   SIGNOFF FAIL: clocks, 151.24 ps at
                                                                              tt on 3 pins; 29 checks pass
     ``9d64b42``
a7   release 1.3 with the tree leaves held to 0.20 ns at ss                   repair check passes
d10  ``--only clocks`` of release 1.3 on a7                                   every clock item passes, 149.19 ps at tt
r28  ``signoff run signoff/cittern_nav_fixes.toml --release`` on a7, commit   SIGNOFF FAIL: record, 128 excepted
     ``6503d14``                                                              endpoints recorded as 124; 29 checks pass
r29  ``--record --only exceptions`` of release 1.3 on a7                      passes, writes 128 excepted endpoints
j3   the project's layout checks of release 1.3 on a7                         all pass
d11  ``model_loops`` in the model run, on releases 1.3 and 2.3 and on copies  passes on both releases, fails on two of
     of 1.3 with the chip loop's ``carrier_lock`` input held                  three copies
r30  ``signoff run signoff/cittern_nav_90mhz_fixes.toml --release`` on a5,    SIGNOFF PASS, 30 checks
     commit ``abcb3d7``
r31  ``signoff run signoff/cittern_nav_fixes.toml --release`` on a7, commit   SIGNOFF PASS, 30 checks
     ``abcb3d7``
r32  ``make signoff`` on a clean clone of commit ``6503d14``                  a5 and a7 built byte for byte again; the
                                                                              sign-off runs stopped for memory
j4   the project's checks that run the bench (probes, survivors, held half),  all pass
     on the bench of commit ``abcb3d7``
r33  ``make signoff`` on a clean clone of commit ``69e46ac``, alone on the    SIGNOFF PASS for both releases (29 checks
     machine                                                                 each, lock not applicable), every project
                                                                             check passes; exit 0 after 3 h 44 min
==== ======================================================================= ==========================================

Every layout ran at ``THREADS=8`` with the stage hashes of the Makefile, so that a5 and a7 rebuild from the committed
files. Runs r32 and r33 (``make signoff`` on clean clones of commits ``6503d14`` and ``69e46ac``) built both releases
from synthesis again, and their netlists, routed databases, DEF and GDS files equal those of a5 and a7 byte for byte.
Run r32's first sign-off run was stopped by the kernel's memory limit while runs r30 and r29 ran beside it, and the
rest of r32 was then stopped. Run r33 ran alone to its end and signs off both releases (see `Sign-off`_). The routed picture of a7 is ``runs/fixes_release_75mhz.png``, written
by ``make picture-routed RELEASE=1.3`` in place of ``doc/layout_routed.png`` and moved, since that file shows release
2.3.

Layouts
-------

The first layout of release 1.3 (a1) kept release 1.1's settings. The repair check of its last repair stage stopped
the build on six X lane capture flops:

.. code-block:: text

   hold  func/ss_100C_1v60  -0.0747 ns  0  MISS  x_lane_data[2] to u_x_capture.fall_half[2]$_DFF_NP0_/D (hold),
         6 of 36524 ends miss, -0.3461 ns in all

The X lane tree reached those falling-edge flops 1.673 ns after the pin at ss, against 1.489 ns on the Ka lane, with
the data 0.30 ns behind the pin. Release 2.1 had met the same window by putting each lane tree's root beside its clock
mux and a ``buf_2`` on each lane data pin, and ``flow/fixes_75mhz.tcl`` takes both. Run a3 then held the X lane at
+0.118 ns.

Run a4 followed a change of the RTL patch (the stop rule no longer counts a switch take as busy, since a ``PRED_SELECT``
write holds the register port until its switch ends). Its delay matching made tap 47 smaller, and that tap drove its
leaves over the limit:

.. code-block:: text

   slew  func/ss_100C_1v60  0.5599 ns  0.5  MISS  core_clock_leaf_560/A on core_clock_tap_47_out, 13 pins over

The 90 MHz grade holds the output of every resized tap and leaf to 0.4 ns for the same reason, and release 1.3 now does
too. Run a6 passed the repair check with +0.825 ns of setup and +0.149 ns of hold at ss. Release 2.3 needed no change
of release 2.1's settings (a2 and a5).

================================= ============== ============== ============== ==============
Figure                            Release 1.2    Release 1.3    Release 2.1    Release 2.3
                                  (r23)          (a7, r31)      (r23)          (a5, r30)
================================= ============== ============== ============== ==============
synthesized cells                 66,931         67,205         72,860         72,923
setup, functional, ss             +0.352 ns      +0.859 ns      +1.047 ns      +0.675 ns
hold, functional, ss / ff         +0.126 /       +0.148 /       +0.159 ns at   +0.202 /
                                  +0.164 ns      +0.166 ns      ff             +0.162 ns
core clock insertion, ss          3.190 ns       3.265 ns       3.093 ns       3.227 ns
core clock skew, ss, nominal      0.360 ns       0.496 ns       0.351 ns       0.381 ns
lane data-minus-clock spread      0.280 ns       0.286 ns       0.297 ns       0.261 ns
Gray bus delay and skew           2.692 and      2.665 and      2.686 and      2.736 and
                                  0.206 ns       0.479 ns       0.789 ns       1.070 ns
global route overflow             n/a (ECO)      4 tracks       0              4 tracks
design area                       n/a            3,269,994 um2  3,222,552 um2  3,282,716 um2
power, workload at tt (estimate)  141.4 mW       143.3 mW       108.9 mW       111.4 mW
standard cell power               77.4 mW        79.3 mW        75.5 mW        77.9 mW
RTL simulation of all runs        10.4 s         20.3 s         12.9 s         19.3 s
================================= ============== ============== ============== ==============

The clock, lane and Gray figures of releases 1.3 and 2.3 come from ``make targets`` (j3, j2). Release 1.3's first
released layout, a6, had +0.825 ns of setup, a core clock insertion of 3.300 ns and 142.4 mW (r27). The global route leaves
its overflow at macro corners, which the detailed router clears, and the router reports no violation on either
layout. Release 1.3 has no ECO read-back chain of ``CONTROL`` bits 5:4, which set the worst path of release 1.2. The
hold of the capture flops at hand-off is Ka +0.208 and X +0.148 ns for release 1.3 and Ka +0.212 and X +0.202 ns for
release 2.3 at ss. The NCO paths of one core cycle meet by Ka +1.660 and +2.550 ns and X +2.950 and +3.937 ns
(frequency and phase) in release 1.3, and by Ka +1.217 and +1.472 ns and X +1.023 and +1.909 ns in release 2.3, on
the hand-off parasitics at ss.

Tests of the fixes
------------------

Run d8 ran each new test at RTL on release 1.3's and 2.3's bench, once with their own RTL and once with the RTL of
releases 1.2 and 2.1:

.. code-block:: text

   range_code     1.2: 7 errors     X record 53: code_phase 497117, expected 863133
   switch_wait    1.2: 2 errors     register port error: no reg_ack after 8407 cycles at address 0x84
   stop_at_start  1.2: 12 errors    stop: START read 0 at time tag 3082, before the update ended at 4990
   gain_fields    1.2: 4 errors     Ka CARRIER_GAIN reads 0x00001fe0 after a write of 0x00001FE0, expected 0x00001F00
   (the same on 2.1 at 11.111 ns; every test passes on 1.3 and 2.3)

With the old chip function in the bench, seven of the twelve runs failed on the fixed RTL, since the lane driver
modulated every signal with the old code and the workload counted its chip changes. The model's three format cases
had Ka passes of 511 chips, on which the T4B code did not always give the received phase, and now have 1022.

The first sign-off run of release 2.3 (r24) failed at gate level in one run from one start:

.. code-block:: text

   FAIL  gatesim  22 of 24 items passed
         fail synth/test=breaks,lane_stops,range_code,...: fails from seed3: BENCH FAIL: 1 errors in run
         breaks,lane_stops,range_code, after: 452512142 error: code_phase 738220 after the new acquisition,
         expected 299320

The ACQUIRE step of the breaks test acquired with passes of eight intervals of 300 samples, about 1200 chips, and in
that run it kept a wrong phase. A numerical check of the two-pass search with the bank's split (42 phases, then 35)
left the received phase 12 chips ahead of the next at worst over 3000 code phases with 1024 chips, and 50 chips over
20,000 with 2048. The breaks test now takes 16 intervals, and the gate-level runs passed from every start (d9). The
other tests keep eight intervals and passed from the starts that the sign-off command draws.

Run r27 left one mutant in control logic alive that touches the fixes' own units: the Ka chip loop's ``carrier_lock``
term held at 0, so that the loop never runs. No case of the model ran the chip loop with a gain shift below 31, and the
workload, the one run with an active chip loop, checks counts only. The case ``model_loops`` runs both loops of both
channels with real gains and chip rates 2^18 off the received ones. Writing it showed that the model ran the chip loop
at every dump, where the specification and the RTL run it only with carrier lock in the dump cycle, and the model patch
of releases 1.3 and 2.3 now follows the specification. Every earlier case came out byte for byte unchanged, since their
loop terms are 0. In run d11 the model run passed on both releases and gave on copies of release 1.3:

.. code-block:: text

   Ka carrier_lock held at 0   BENCH FAIL: 51 errors in run model
                               error: case model_loops: Ka record 9 is 000ff3480024196200000bb1,
                               expected 000ff4480024196200000000 (word 0 not compared)
   X carrier_lock held at 1    BENCH FAIL: 3 errors in run model (X records 13, 29 and 33)
   Ka carrier_lock held at 1   BENCH PASS

The last copy passes, since four dumps of Ka chip loop terms before carrier lock move the chip phase by less than a
step of the record's chip fraction. A first version of the case with eight reads, run before another case, failed the
bench's check that the exciter outputs are low in reset, because a lock output still high at the end of the case was
read in the time step in which the core reset fell. That check now starts one core clock edge after it first sees the
reset.

The first sign-off run of a2 was stopped once the RTL patch changed. It had failed bench, coverage, power and IR drop
because the bench still used the old chip function, and passed the layout and timing checks it had reached.

Sign-off
--------

Run r26 judged release 2.3 with the release bars and passed:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS cittern_nav_90mhz_fixes: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal r24's: setup +0.675 ns at ss, hold +0.162 ns at ff, 111.4 mW at tt (estimate), IR drop 0.133%,
clock pin slew 129.5 ps at tt, lines 99.79% and branches 99.11%, 27 of 30 mutants and 20 of 20 in control logic, and
22.0 s of RTL simulation for all runs against the limit of 40 s. The three survivors are those of release 2.1: bit 27
of the Ka held tag and the two mutants of the filter's read register, which ``make survivors`` answers (j2).

Run r27 judged release 1.3 with the release bars and failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 151.24 ps (at most 150), u_ka_records.u_word2.read_data[26]$_DFFE_PP_/CLK;
         3 of 13525 pins over
         fail slew/shift/tt_025C_1v80: 151.24 ps (at most 150), u_ka_records.u_word2.read_data[26]$_DFFE_PP_/CLK;
         3 of 13525 pins over
   SIGNOFF FAIL cittern_nav_fixes (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt,
   levels, faults

Three registers of the third Ka record word's read data see their clock edge at 151.24 ps at tt against the 150 ps
of a sharp edge. The repair check judges slew at ss and ff against the 0.5 ns limit and cannot see it. The 90 MHz
grade met the same bar by holding the outputs of the leaves to 0.20 ns at ss in its delay matching
(``core_match_slew``), after its first layout clocked twelve registers at 154 and 160 ps at tt, and release 1.3 keeps
release 1.1's bound of 0.5 ns. Release 1.3 is therefore not signed off, and the miss was listed in ``tb/pending``.
Run a7 holds release 1.3's leaves to 0.20 ns, as the grade does (``core_match_slew`` in ``flow/fixes_75mhz.tcl``).
Its repair check passed with +0.860 ns of setup and +0.148 ns of hold at ss, and the
sign-off clock check alone (run d10) passed every item at 149.19 ps of clock pin slew at tt, 0.8 ps inside the limit.
Its only failure there was the row of ``tb/pending``, under which nothing failed any more, and the row is removed.

Run r28 judged a7 with the release bars at commit ``6503d14``. Every check passed but the record:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   FAIL  record       16 of 17 items passed
         fail excepted_endpoints: 128, recorded as 124 (within 0.02)
   SIGNOFF FAIL cittern_nav_fixes (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt,
   levels, faults

The record of release 1.3 came from a6 (r25), and a7's tree reaches four more endpoints of the excepted paths, so the
figure moved by 3%. Run r29 renewed it with ``--record --only exceptions``, and every other recorded figure of a7 lies
within 2% of a6's. Run r31 then judged a7 again with the release bars, on the bench of commit ``abcb3d7`` with
``model_loops``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 4 (all): ...observables.sv:303: u_ka.u_observables.tag_at_dump[27] stuck at 0 ...
         note: survivor 107 (control): ...observables.sv:277: u_ka.u_observables.switch_late[6] inverted ...
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cittern_nav_fixes: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.3 is signed off. Its figures are r28's: setup +0.859 ns at ss, hold +0.148 ns at ss and +0.166 ns at ff,
149.19 ps of clock pin slew at tt, 143.3 mW at tt (estimate) and an IR drop of 0.179%. The bench reached 99.78% of the
lines and 99.43% of the branches, and caught 29 of 30 mutants and now 19 of 20 in control logic, with 20.3 s of RTL
simulation. The chip loop's ``carrier_lock`` mutant is caught by the model run, and the survivors are bit 27 of the Ka
held tag and ``switch_late[6]``, which ``make proofs`` proves equivalent.

Run r30 judged release 2.3 on the same commit with the release bars and passed all 30 checks with r26's figures, but
for 19.3 s of RTL simulation, and its three survivors are those of r26. The first try of r31 was stopped by the kernel's memory limit while r30 ran beside
it with the higher priority, and was started again alone.

Every other check of r27 passed. Its own bench reached 99.78% of the lines and 99.43% of the branches and caught 29
of 30 mutants and 18 of 20 in control logic, with 17.8 s of RTL simulation. The survivors are bit 27 of the Ka held
tag, ``switch_late[6]`` (proved equivalent by ``make proofs``) and the chip loop's ``carrier_lock`` term held at 0,
which ``model_loops`` now catches (d11, r31). IR drop was 0.178% at worst and DRC and LVS found nothing.

Run r27's first attempt was stopped by the kernel's memory limit after 12 checks had passed, while r26 ran beside it
with the higher priority, and was started again.

The project's checks passed on both layouts (j1 and j2): the floorplan and scan check, the four-state reset check on
the RTL and netlist, the scan shift simulation through every chain and its failing copy, the targets and per-lane
report, the macro shift probe of release 2.3 and its failing copy on release 1.3, the path classes, the hand-off views
of release 2.3 read back with 0 faults, the probe runs and proofs, the failing copies of every own check, the release
comparison of release 1.3's RTL with release 2.3's netlist (equivalent with both macro clock pins aside, and different
on the copy that selects port 1), the macro gate proof and its failing copies, the survivors and the held half check.

Run j3 made release 1.3's layout checks again on a7, and all passed: the floorplan and scan check, the four-state
reset check, the scan shift simulation and its failing copy, the targets (core clock insertion 3.265 ns and skew 0.496
ns at ss, lane spread 0.286 ns, Gray bus delay 2.665 ns and skew 0.479 ns) and the per-lane report with 0 misses.
Run j4 ran the project's checks that use the bench again
on the bench of commit ``abcb3d7``: the probe runs, the survivors' probe and proofs with their failing copies, and the
held half check and its failing copy all passed. The macro shift probe, which must fail on release 1.3's placed
netlist, was run on a7's as part of j3 and refused it with 3570 of 3840 macro words changed. The other checks of j2
read only release 2.3's layout or the RTL of release 1.3, which did not change.

Run r33 is ``make signoff`` on a clean clone of commit ``69e46ac`` at ``THREADS=8``, with nothing else running on the
machine. It built releases 1.3 and 2.3 from synthesis to GDS, byte for byte as a7 and a5, ran the sign-off command
with the release bars on both, and then every project check of the target, and ended with exit status 0 after 3 hours
44 minutes (largest resident set of one process 15.4 GB). Excerpts of its log:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        42 of 42 items passed, 1318 s
   PASS  clocks       16 of 16 items passed, 1905 s
   PASS  gatesim      24 of 24 items passed, 2197 s
   PASS  mutants      2 of 2 items passed, 2697 s
   PASS  lvs          11 of 11 items passed, 2986 s
   PASS  drc          3 of 3 items passed, 4638 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cittern_nav_fixes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cittern_nav_90mhz_fixes: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   ...
   core_clock_skew        0.496 ns   at most 0.6 ns         core_clk rising edge at slow                 PASS
   core_clock_insertion   3.265 ns   at most 3.5 ns         core_clk rising edge at slow                 PASS
   .../build/fixes_75mhz/handoff/lane_report.rpt: 0 misses
   .../build/fixes_90mhz/handoff/lane_report.rpt: 0 misses
   the macro shift probe refused release 1.3, as it must: MACRO SHIFT FAIL: 4000 shift cycles, 3570 of 3840 words
   changed, 23979 selecting edges, 11774 of them with web0 low or unknown
   0 faults
   the held half run refused the early clear, as it must: 16 steps, ...

The lock check has nothing to compare in a clean clone, which lies outside the project's folder of locked files, and
``signoff lock`` passes on the same commit in the working folder. Every sign-off figure equals r30's and r31's but the
RTL simulation time of all runs, 18.9 s for release 1.3 and 25.1 s for release 2.3 against the limit of 40 s: setup
+0.859 and +0.675 ns at ss, hold +0.148 ns at ss and +0.166 ns at ff (1.3), +0.202 and +0.162 ns (2.3), clock pin slew
149.19 and 129.45 ps at tt, 143.3 and 111.4 mW at tt (estimates), IR drop 0.179% and 0.133%, lines 99.78% and 99.79%,
branches 99.43% and 99.11%, mutants 29 and 27 of 30, 19 and 20 of 20 in control logic. The project's checks gave the
figures of j2 and j3: core clock insertion 3.265 and 3.227 ns, skew 0.496 and 0.381 ns, lane spread 0.286 and 0.261
ns, Gray bus delay 2.665 and 2.736 ns and skew 0.479 and 1.070 ns, lane reports with 0 misses, hand-off views of
release 2.3 read back with 0 faults. Releases 1.3 and 2.3 are signed off by r33. Commits after ``69e46ac`` change only
documents and run records. Since the layouts are byte for byte those of a7 and a5, the routed pictures
``runs/fixes_release_75mhz.png`` and ``doc/layout_routed.png`` show them. CI (``.ci/run`` on a clean clone of
``98968dd`` with an empty ``HOME``) passed in 1835 s after r33.

Not run or not met
------------------

* The comment at the head of ``run_range_code`` in ``eco/fixes_bench.patch`` says that passes of 2048 chips win from
  any code phase, and leaves out the condition on the chip phase (specification, *Range acquisition*). It is left as
  r33 judged it.
* ``model_loops`` checks the chip loop's lock condition on Ka in one direction only: a Ka chip loop that runs before
  carrier lock passes it.
* The reference model in ``model/``, which the earlier releases use, still runs the chip loop without the lock
  condition. None of their cases reaches the difference.
* The ``switch_wait`` test runs its lanes at exactly 1.25 core periods whatever the run's plusargs, so it checks the
  rule at the rated ratio only, and a stop cannot be aimed at the cycle of a switch take from the pins.
* Without the chip loop the range acquisition can keep a wrong code phase at any pass length when the chip phase lies
  near half a chip from the received chips (specification, *Range acquisition*). Most bench tests acquire so, with
  passes of about 1200 chips. The breaks test takes 2400, and the other tests rest on the starts that passed.
* The component sequences C2 to C6 are still not checked against the recommendation, which is not on this machine.
