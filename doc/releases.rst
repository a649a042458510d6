Releases
========

Cittern-NAV is built in two grades from one frozen RTL and its patches. The 75 MHz grade runs the core at 75 MHz and
the lanes at 60 MHz, and the 90 MHz grade runs every functional clock 1.2 times faster, with the core at 90 MHz and the
lanes at 72 MHz. The grades share the outline, pins and macro places, and the 90 MHz grade has the function of release
1.2 or, from release 2.3 on, of release 1.3. Every release after 1.1 has a sign-off configuration of its own, and
``make`` builds the release that ``RELEASE`` names (2.3 by default, or 1.3, 2.1, 2.0, 1.2 or 1.1).

Release 1.1
-----------

Release 1.1 differs from release 1.0 in the core clock tree, which the flow builds by its own script, in the scan clock
delay cells of the lane muxes, and in the timing views of the shift mode among the hand-off views. Release 1.0 passed
the sign-off command in run r12 on commit ``ec1d77f``, but its core clock insertion of 4.000 ns at ss missed the
3.5 ns target, so it was not signed off. Release 1.1 passed the sign-off command and every project check in run r13
on commit ``00f5d6b``.

Release 1.2, the lane sample format
-----------------------------------

Release 1.2 adds the lane sample format. Two bits in each channel's ``CONTROL`` register choose among the four
arrangements of a sample's halves on the lane. The release is a functional ECO on the routed layout of release 1.1,
which ``make RELEASE=1.1 final`` builds from the frozen RTL and scripts. The RTL, model and testbench changes are
patches in ``eco/``, and the ECO stages of the flow are in ``flow/lane_format/`` (the flow document, section *Release 1.2 ECO*,
and the run record *Release 1.2 ECO: the lane sample format*). The layout of release 1.1 keeps every cell in place,
and the patch adds 514 cells and sweeps 110. ``make lane-format`` builds the patched sources, the ECO and its GDS in
``build/lane_format/``.

Both sign-off configurations and every project check passed in run r15 on commit ``1dd41a6``.

Release 2.0, the 90 MHz grade
-----------------------------

Release 2.0 builds the function of release 1.2 again from synthesis with every functional clock 1.2 times faster,
against its own constraints and limits (``signoff/cittern_nav_90mhz.toml``), on the same outline, pins and macro places.
The RTL is unchanged. Synthesis at 11.111 ns builds the correlator sums and the NCO adders fast enough, and every path
class met the period at placement (the run records *90 MHz grade: synthesis by path class* and *90 MHz grade: layout*).
The clock tree of the grade holds two slew bounds of its own. ``RELEASE=2.0`` builds the grade in
``build/grade_90mhz/``.

All three sign-off configurations and every project check passed in run r17 on commit ``6b30702``. The commits after
``6b30702`` change only documents, run records and ``runs/signoff.csv``.

Release 2.1, the low-power grade
--------------------------------

Release 2.1 is the 90 MHz grade with its clock power cut by clock gates. Function, clocks, outline, pins and macro
places are those of release 2.0, and its own limits (``signoff/cittern_nav_90mhz_low_power.toml``) allow at most
125 mW, and at most 85 mW in the standard cells. A second patch in three parts (``eco/low_power_*.patch``) is applied
after that of release 1.2. It ties the unused port 1 clock of every SRAM low, puts a gate on the port 0 clock of each
SRAM with ``csb0`` held high in shift, and gates nine register groups whose load conditions are low in most workload
cycles.

The layout of release 2.1 differs from that of release 2.0 in the following settings, each of which only this release
sets (``flow/low_power_90mhz.tcl``):

* The core clock tree holds the gated clusters smaller.
* Placement aims at a lower density (0.34), so that the routes between the Ka channel and the rest of the core no
  longer crowd the channel beside the history macro.
* The lane tree roots sit beside their clock muxes.
* The lane data pins get a ``buf_2`` each, by one rule from the measured windows.
* The outline of release 2.0 is kept.

A stage of its own repairs what the last slew repair leaves on the routed wires (``flow/eco_limits.tcl``). The last
repair stage of every release stops the build when ``make repair-check``, which judges its database as sign-off does,
finds a miss. The run records *Release 2.1: layout* and *Power of the 90 MHz grade* give the trials behind these
settings. ``make RELEASE=2.1`` builds it in ``build/grade_low_power/``.

Release 2.1 was first built in run r19 on commit ``c6645dd``. Releases 1.1 and 1.2 passed again, and release 2.1
missed the sign-off slack and electrical checks on one net and the RTL comparison with release 2.0 on the macro
``clk0`` pins, so it was not signed off. Runs r20 and r21 signed it off (see `Sign-off runs`_).

Release 2.2
-----------

Release 2.2 changes the testbench, its patch for release 1.2 and the documents, and nothing that builds a layout. The
RTL, the design patches, the constraints and the flow of releases 1.1, 1.2 and 2.1 are those of release 2.1, so release
2.2 ships release 2.1's layout, and the three GDS files rebuild byte for byte as in run r20.

A run of the bench may now hold several tests, each from its own power-up reset, so that the twelve runs that the
sign-off command allows take every test. Each configuration's own bench then reaches the coverage and mutant bars
alone, and runs whole at gate level on its synthesized and final netlists, the ECO netlist of release 1.2 among them.
The configurations of releases 1.2, 2.0 and 2.1 no longer carry the bench of release 1.1 as an extra bench, and
``make signoff`` applies the release bars. Three tests were added:

* ``lane_stops``, a lane clock that stops and restarts without a lane reset in each sample format, with a lane reset
  across a stop in one case (finding L2),
* ``held_half``, a lane reset whose last word is presented in the cycle after the ``lane_break`` pulse, which fails on
  a held half flag cleared one cycle early (``make held-half-fails``),
* ``dump_requests``, ``LOAD_PREDICTION`` writes and bank switches in the cycle after Ka and X dumps with each record's
  time tag checked.

The verification document (*Verification*, sections *Runs*, *Sample format runs* and *Runs of release 2.2*) gives the
run lists, and the run record *Release 2.2: the testbench release* the figures before and after.

Releases 1.3 and 2.3, the RTL fixes
-----------------------------------

Releases 1.3 and 2.3 fix four defects that every earlier release has, each at its cause:

* The combined range chip is the T4B code of the CCSDS recommendation on pseudo-noise ranging systems,
  ``sign(4 c1 + c2 - c3 - c4 + c5 - c6)``, and the correlator bank takes the complements of C3, C4 and C6. Earlier
  releases formed every component positive, so against a station that sends the recommendation's code they locked on
  a wrong range offset and regenerated wrong chips.
* A ``PRED_SELECT`` write is taken in the first cycle after its request in which the filter is not busy, ahead of an
  update start, and a Ka dump in that cycle is counted in ``SKIPPED_DUMPS``. Earlier releases let the update go first,
  so with every update ending in the cycle of a Ka dump (the lanes at 4 to 5 of the core clock, ``INTEGRATION`` 24)
  the write and the whole register port waited for ever.
* A stop requested in the cycle of the Ka dump that starts an update is pending until that update ends. Earlier
  releases stopped at once while the update ran on.
* ``CARRIER_GAIN`` and ``CHIP_GAIN`` keep and return bits 12:8 and 4:0 alone. Earlier releases returned bits 7:5 too.

The fixes, their model and their bench are the patches ``eco/fixes_rtl.patch``, ``eco/fixes_model.patch`` and
``eco/fixes_bench.patch``. Release 1.3 applies them after release 1.2's patches and release 2.3 after release 2.1's.
Both are laid out from synthesis in folders of their own (``build/fixes_75mhz/`` and ``build/fixes_90mhz/``), with the
outline, pins and macro places of the earlier releases. Release 2.3 keeps release 2.1's settings. Release 1.3 takes
release 1.1's settings with release 2.1's lane tree roots and lane data buffers and the 90 MHz grade's tree bounds
(0.4 ns on the output of each resized tap and leaf, 0.20 ns on the leaves' outputs), after its layouts missed hold on
the X lane, the slew of one tap and then the clock slew at tt (the run record
*Releases 1.3 and 2.3: the RTL fixes*). Release 1.2's ECO on release 1.1's layout is no longer built by
``make signoff``. Its scripts stay in the tree (``flow/lane_format/``, ``make lane-format``), and ``make signoff`` last
ran them at commit ``4426a57`` (run r23).

Four bench tests were added, one for each defect, and each fails on the sources of releases 1.2 and 2.1: ``range_code``,
``switch_wait``, ``stop_at_start`` and ``gain_fields`` (the verification document, section *Runs of releases 1.3 and
2.3*). The bench's own chip function follows the recommendation too, and the breaks test acquires with passes of 2400
chips. The model of both releases runs the chip loop only with carrier lock in the dump cycle, as the
specification does, and its case ``model_loops`` runs both loops of both channels with real gains, which catches a
chip loop that never runs.

RTL freeze and sizes
--------------------

The RTL is frozen at commit ``54c04ec`` and locked since release 1.1. Synthesis gives 66,709 cells with 2,887,163 um2
of cell and macro area (704,681 um2 of standard cells and 2,182,482 um2 of SRAM). At 46% starting utilization that area
needs a core of 6,276,440 um2. The 3:2 outline with the core on the placement grid is 2064.94 um wide and 3097.41 um
high, with 6,395,966 um2 of die and 6,290,152 um2 of core, which gives 45.90%.

The change of release 1.2 is the patch ``eco/lane_format_rtl.patch``, which the build applies to a copy. The grade
synthesizes that copy at 11.111 ns into 69,974 cells (2,898,402 um2 with the SRAMs), and the same rule gives it the
same outline at 46.08%. Release 2.1 adds the clock gating patch and synthesizes into 72,860 cells (2,907,186 um2). Its
settings keep the outline of the grade, at 46.22%.

Sign-off runs
-------------

Run r33, ``make signoff`` on a clean clone of commit ``69e46ac`` at ``THREADS=8``, alone on the machine, built
releases 1.3 and 2.3 from synthesis to GDS (layouts a7 and a5, byte for byte), gave SIGNOFF PASS with the release bars
for both (29 checks each; the lock check has nothing to compare in a clean clone), and every project check passed. It
took 3 hours 44 minutes. Releases 1.3 and 2.3 rest on it. Release 1.3's first layout at ``9d64b42`` had failed the
clock check in run r27, on three register clock pins at 151.24 ps at tt against 150 ps, and a7 holds its tree leaves to
0.20 ns. The run record *Releases 1.3 and 2.3: the RTL fixes* gives the report lines and figures beside those of
releases 1.2 and 2.1.

Run r23, ``make signoff`` on a clean clone of commit ``4426a57`` at ``THREADS=8``, built releases 1.1, 1.2 and 2.1 to
GDS, byte for byte as in r20, and gave SIGNOFF PASS with the release bars for all three (29, 30 and 29 checks), and
every project check passed. It took 2 hours 43 minutes. Release 2.2 rests on it, and so does the layout of release 2.1
since then. Release 2.0 passed the release bars on its own layout in run d7 (the run record *Release 2.2: the testbench
release*).

Until release 2.2, release 2.1 rested on two runs and not on one ``make signoff`` alone. Run r20, ``make signoff`` on a clean clone of
commit ``0adc3a3``, built releases 1.1, 1.2 and 2.1 to GDS and gave SIGNOFF PASS for releases 1.1 and 1.2, and every
project check passed on the three layouts. Its sign-off of release 2.1 passed every item but two rows of
``tb/pending`` left from r19, under which nothing failed any more. Run r21 ran the sign-off command alone on the
configuration of release 2.1, on the build folder of r20 from a clean clone of commit ``5f2c6eb``, which only empties
``tb/pending``, and gave SIGNOFF PASS. Releases 1.1 and 1.2 came out byte for byte as in r19. On a clean clone
``make signoff`` took 2 hours 47 minutes at ``THREADS=8`` in r20, a figure of one machine. CI (``.ci/run`` on a clean
clone with an empty ``HOME``) passed in 16 minutes on commit ``0adc3a3``, run beside the release run at a lower
priority.

Run r17, ``make signoff`` on a clean clone of commit ``6b30702``, built release 1.1, the ECO of release 1.2 on it and
the grade from synthesis. It gave SIGNOFF PASS for all three sign-off configurations in both modes at ss, tt and ff,
and every project check passed on the three layouts. The layouts of releases 1.1 and 1.2 came out byte for byte as in
run r15. Run r16, on commit ``96180c7`` with the same build inputs, passed releases 1.1 and 1.2 and stopped in the
sign-off of the grade when the disk filled.

The run record *Whole sign-off runs* gives the report lines and figures of every release run, and the table of runs
lists them all.

Figures of release 2.0
----------------------

The figures of release 2.0 come from run r17, except those marked as from the hand-off of run h2, which took the
layout of r17 and rebuilt its hand-off views (the run record *Hand-off parasitics against sign-off*). Paths through an
SRAM rest on its typical-only timing model, so their slack, the power and the IR drop are estimates.

============================================ ===================== ======================================================
Target                                       Limit                 Release 2.0 (r17)
============================================ ===================== ======================================================
sign-off command, both modes, ss, tt and ff  SIGNOFF PASS          SIGNOFF PASS, 29 checks
core clock, lane clocks                      90 MHz, 72 MHz        11.111 ns, 13.888 ns
setup, functional, ss, extracted, 5% OCV     slack not negative    +0.691 ns (tt +1.317, ff +1.297 ns)
hold, functional, extracted, 5% OCV          slack not negative    ss +0.103 ns, ff +0.172 ns, tt +0.313 ns
shift mode, setup and hold                   slack not negative    ss +5.863 and +0.669 ns, ff +8.230 and +0.172 ns
port budgets                                 met at the mean       all port paths within the sign-off slack items
                                             clock arrival
port registers and clock pin slew            sign-off limits       all 16 clock items pass, clock pin slew 137.0 ps
                                                                   at tt
core clock insertion at ss                   3.5 ns                3.253 ns at nominal delays
core clock skew at ss                        0.6 ns                0.462 ns nominal, 0.764 ns with the derates
lane clock insertion at ss                   3.0 ns                1.634 ns at worst (X)
lane data-minus-clock spread                 0.6 ns                0.280 ns at worst (ss, hand-off of h2)
Gray pointer buses, delay and skew           10 ns, 3 ns           2.653 ns and 0.507 ns at worst (ss, hand-off of h2)
NCO step and phase in one cycle, ss          slack not negative    Ka +1.154 and +1.668 ns, X +1.060 and +2.112 ns
                                                                   (hand-off of h2)
carrier loop update after a prompt dump      22 core cycles        5 cycles, same RTL and assertion as release 1.2
static IR drop, each SRAM at 4 mW            3% per rail           0.202% at worst (estimate)
antennas, slew, capacitance, fanout          within limits         no net or pin over
DRC, LVS                                     no marker             0 markers, LVS passes with the SRAMs as black boxes
sustained channel rate                       71.96 Msps            72.004 Msps (``format_workload``)
capacity, no sample lost                     86.28 Msps            86.397 Msps (``format_capacity``)
synthesized cells                            plan 38,000           69,974
scan chains                                  within two flops      1632 to 1633 flops, every chain shifts
outline and starting utilization             3:2, 46%              2064.94 um by 3097.41 um, 46.08% (derived again)
coverage, mutants                            90%                   99.78% and 99.43%, mutants 96.7% and 95.0%
power, workload at tt                        none                  164.9 mW (estimate)
standard cell power                          none                  94.5 mW
============================================ ===================== ======================================================

The per-flop lane report of the grade is written to ``build/grade_90mhz/handoff/lane_report.rpt``.

Lane figures of release 2.1
---------------------------

The lane report of the hand-off of r20 gives these figures for release 2.1. The spread is that of data-minus-clock
arrival across the capture flops of a lane, and the windows are the setup and hold that remain. The target check of
r20 found a spread of 0.297 ns at worst at ss.

==== ====== ========= ============ ===========
Lane Corner Spread    Setup window Hold window
==== ====== ========= ============ ===========
Ka   ss     0.276 ns  1.320 ns     0.170 ns
X    ss     0.309 ns  1.301 ns     0.159 ns
Ka   ff     0.058 ns  1.305 ns     0.984 ns
X    ff     0.068 ns  1.300 ns     0.977 ns
==== ====== ========= ============ ===========

Hand-off views
--------------

``make handoff`` builds the views of release 2.3 into ``build/fixes_90mhz/handoff/``, and ``RELEASE=1.3`` those of
release 1.3 into ``build/fixes_75mhz/handoff/``. ``RELEASE=2.1`` builds the views of release 2.1 into
``build/grade_low_power/handoff/``, ``RELEASE=2.0`` those of the grade into ``build/grade_90mhz/handoff/``,
``RELEASE=1.2`` those of release 1.2 into ``build/lane_format/handoff/``, and ``RELEASE=1.1`` those of release 1.1
into ``build/handoff/``. The views are the GDS, the LEF abstract, Liberty of both modes, SPEF at ss and ff, netlists
with and without physical cells, the constraints of both modes and the per-lane report. ``make handoff-check`` reads
them back. The integration notes describe the views for the top level.

Closed work
-----------

The following parts are complete:

* the specification and interface, the reference model and its replay cases
* the RTL of every unit at full size, and the top-level testbench with coverage and mutants
* the constraints of both modes, synthesis, and the flow from floorplan through the designed core clock tree, routing,
  the antenna and slew repairs and GDS
* the ECO of release 1.2 with its own sign-off configuration, patched model and testbench
* the 90 MHz grade with its own constraints, settings, design file and sign-off configuration
* release 2.1 with its clock gating patch, its specification, power record and layout record, signed off by r20 and
  r21

The last misses of release 2.1 in r19 are closed at their cause. At the target density of the grade the placer had
packed the Ka channel against the channel beside the history macro, whose routes then overflowed and went far round.
A target density derived from the added wire (0.34) took the global route overflow from 2,047 tracks to 0, and a
routed repair stage mends what a route still leaves. The lane tree roots sit beside their clock muxes, and the data
buffers of both lanes follow one rule from the measured windows (the run record *Release 2.1: layout*).

The last repair stage of every release stops the build on a miss that ``make repair-check`` finds, judged as sign-off
judges. The check fails on the database of r19 and passes on releases 1.1, 1.2 and 2.0 (the run record *Repair
check*). The RTL comparison with release 2.0 passes with both macro clock pins set aside, and a proof holds every
macro gate to each edge at which ``csb0`` is low, with its failing copies (the run record *Release comparison*).

In r20 every project check passed on the three layouts: the repair checks, the floorplan and scan check, the scan
shift simulation through every chain, the four-state reset check, the targets and per-lane report of each release, the
path classes, the macro shift probe, the hand-off views of release 2.1 read back (0 faults), the probe runs and
proofs, the release comparison and the macro gate proof. ``tb/pending`` is empty.

Weaknesses of releases 1.3 and 2.3
----------------------------------

* Without the chip loop, the range acquisition can keep a wrong code phase at any pass length: with the channel's chip
  phase near half a chip from the received chips, each component can keep either phase beside the received one
  (specification, *Range acquisition*). Most bench tests acquire without the chip loop and with passes of about 1200
  chips. One gate-level start of the breaks test kept a wrong phase, and that test now takes 2400 chips. The other
  tests rest on the starts that the sign-off command draws.
* ``switch_wait`` runs the lanes at exactly 1.25 core periods whatever its run's clocks, and a stop cannot be aimed at
  the cycle of a switch take from the pins, since the ``PRED_SELECT`` write holds the register port.
* Three mutants survive on release 2.3, those of release 2.1, answered by ``make survivors``. Two survive on release
  1.3, bit 27 of the held tag and ``switch_late[6]``, which ``make proofs`` proves equivalent.
* ``model_loops`` checks the chip loop's lock condition on Ka in one direction only. A Ka chip loop that runs before
  carrier lock passes it, since four dumps of loop terms move the Ka chip phase by less than a step of the record.

Weaknesses of release 2.1
-------------------------

* Release 2.1 was signed off by two runs. The ``make signoff`` of r20 failed the configuration of release 2.1 only on
  two rows of ``tb/pending`` under which nothing failed any more, and r21 judged the same build again with the rows
  removed. Release 2.2's single ``make signoff`` (run r23) signs off the same layout.
* The comparison with release 2.0 sets both macro clock pins aside, so what a macro does on a deselected edge rests on
  its model and the bench. The proof of the macro gates rests on a latch model of the gate cell (the run record
  *Release comparison*, section *Both clock pins aside*).
* Three mutants survive the locked bench on release 2.1 (90.0% caught, against 96.7% on release 2.0). Two of them, on
  the read register of the state macro of the filter, are proved to change no output of the filter. The third, bit 27
  of the Ka dump tag cleared at a gate tick without a dump, changes the time tag of the record and is caught by a probe
  run that places a ``LOAD_PREDICTION`` in the cycle after each Ka dump (``make survivors``). The sign-off command
  runs neither. Release 2.2's ``dump_requests`` test places such requests from the pins and catches the same fault on
  the low bits of the tag, but bit 27 is out of reach of a short run, so that mutant still survives the sign-off count
  (the verification plan, section *Misses for the next testbench release*, and the run record *Surviving mutants of
  release 2.1*).
* The routed repair stage also buffers about 50 macro pins against coupling from their neighbours, which no limit asks
  for (the run record *Release 2.1: layout*, section *Routed repair*).
* The lane data buffers were chosen on the layout of run n4, whose Ka lane had ``buf_4``. The rule priced ``buf_2``
  at 0.104 ns (Ka) and 0.162 ns (X) of hold at ss there, and the released layout gives 0.170 ns and 0.159 ns.
* The power figures of the measures w1 to w4 come from layouts partly on another outline, and the power and every SRAM
  figure rest on the typical-only SRAM model, so they are estimates.

Weaknesses of earlier releases
------------------------------

* The core clock skew of the grade is 0.462 ns at ss at nominal delays and 0.764 ns with the 5% derates, against
  0.360 and 0.661 ns in release 1.2. Its latest registers hang on a tap whose routed net to its four leaves is
  1,276 um long. The taps stand at the centres of groups of equal load, and the delay matching on the global routes
  only partly offsets a long tap net (the run record *90 MHz grade: layout*). The limit is judged at nominal delays, as
  before.
* The two tree bounds of the grade (0.20 ns on the outputs of the leaves and 0.4 ns on the output of each resized
  cell) were set from two misses of the first layout and three trials, not from a margin study. The skew moved between
  0.390 and 0.572 ns over the four trials with little change in the rules.
* The hand-off SPEF is extracted as sign-off extracts it, and the hand-off sessions time gate inputs as sign-off does,
  since run h2 (the run record *Hand-off parasitics against sign-off*). Before, the extraction and timing of the
  router put the worst path of the grade 0.225 ns below sign-off (+0.466 against +0.691 ns). The hand-off figures of
  release 1.2 (r15) still come from the extraction of the router, and its hand-off was not rebuilt. The ``advance``
  enable of the NCO did not get a branch of its own, since the NCO paths met by 0.9 ns without one.
* The grade has 69,974 cells, 1.84 times the planned 38,000, and its power rises to 164.9 mW.
* Release 1.2 costs setup. The ECO builds the new read-back of ``CONTROL`` bits 5:4 as a chain of ten gates whose
  inputs lie across the channel, and the worst functional setup at ss is on it (+0.352 ns, against +0.975 ns in
  release 1.1). The ECO adds 514 cells against an estimate of 450, most of them buffers on the long new nets (the run
  record *Release 1.2 ECO: the lane sample format*). The grade, built from synthesis, has no such chain.
* Until release 2.2, a stop of the lane clock in a falling-start format, with one or two joined samples at the
  restart, had no bench run (finding L2 of the design review, section *Review of the release 1.2 plan*). Release 2.2
  adds the ``lane_stops`` test. Changes of format and lane resets are checked against the reading of the
  specification in the testbench, not against the model, which takes one format per case.
* Until release 2.2, the zero-delay bench could not tell the rule that drops the held half in the cycle after a lane
  break from a flag cleared one cycle early. Release 2.2's ``held_half`` test tells them apart with a short lane
  cycle, but a synchronizer in transition is still never simulated.
* Until release 2.2, the unchanged release 1.1 testbench ran on the patched RTL as an extra bench, in the coverage and
  mutant checks of the release 1.2 and grade configurations, and their gate-level runs took only the nine new runs.
  The new runs alone reached 88.9% of the branches and caught 63.3% of the drawn mutants (50.0% in control logic).
  Since release 2.2 each configuration's own bench of twelve runs holds every test.
* The delay matching of the core tree is done on the global routes and not checked again on the extracted routes
  (findings T9 and T10 of the design review, section *Review of the designed core clock tree*). The sign-off clocks
  and electrical checks judge both.
* The CCSDS component sequences C2 to C6 were entered without a check against the recommendation.
* Two mutants of release 1.1 survive in the sign-off count, out of reach of the pins. A probe run catches one and a
  proof shows the other equivalent, but the sign-off command runs neither (the verification plan, section *Mutants
  and coverage*).
* LVS of the netlist with physical cells against the GDS was not run.
