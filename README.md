# Cittern-NAV

Cittern-NAV is the dual-band Doppler, regenerative-ranging and navigation-filter block of a deep-space transponder, on
sky130hd. Two identical receive channels, Ka band and X band, each take 12-bit IF samples at 60 Msps from a forwarded
double-data-rate lane, track the carrier and the CCSDS pseudo-noise ranging code, regenerate the range chips for the
exciter and write time-tagged observation records. A shared six-state navigation filter runs on one pipelined FP32 fused
multiply-add and aids both carrier loops. The block has eight SRAM macros, a core clock of 75 MHz, two lane clocks of
60 MHz, and a functional and a scan-shift mode. Release 2.0 is a faster grade of the same block, with the core at
90 MHz and the lanes at 72 MHz, and release 2.1 is that grade with its clock power cut.

<img src="doc/layout_routed.png" width="240" alt="routed layout">

Release 1.2 adds the lane sample format: two bits in each channel's `CONTROL` register choose among the four
arrangements of a sample's halves on the lane. It is a functional ECO on the routed layout of release 1.1, which
`make final` still builds from the frozen RTL and scripts; the RTL, model and testbench changes are patches in `eco/`,
and the flow's ECO stages are in `flow/lane_format/` (`doc/flow.rst`, `runs/lane_format_eco.rst`).

Release 2.0, the 90 MHz grade, builds release 1.2's function again from synthesis with every functional clock 1.2
times faster, against its own constraints and limits (`signoff/cittern_nav_90mhz.toml`), on the same outline, pins
and macro places. The RTL is unchanged: synthesis at 11.111 ns builds the correlator sums and the NCO adders fast
enough, and every path class met the period at placement (`runs/grade_synthesis.rst`, `runs/grade_layout.rst`).
`RELEASE=2.0` builds the grade in `build/grade_90mhz/`.

Release 2.1 is the 90 MHz grade with the same function, clocks, outline, pins and macro places and its power cut by
clock gates, against its own limits (`signoff/cittern_nav_90mhz_low_power.toml`: at most 125 mW, and at most 85 mW in
the standard cells). A second patch in three parts (`eco/low_power_*.patch`), applied after release 1.2's, ties the
unused port 1 clock of every SRAM low, puts a gate on each SRAM's port 0 clock with `csb0` held high in shift, and gates
nine register groups whose load conditions are low in most workload cycles. Its core tree holds the gated clusters
smaller, its placement aims at a lower density (0.34) so that the routes between the Ka channel and the rest of the
core no longer crowd the channel beside the history macro, its lane tree roots sit beside their clock muxes, its lane
data pins get a `buf_2` each by one rule from the measured windows, and it keeps release 2.0's outline, each behind a
setting that only it sets (`flow/low_power_90mhz.tcl`, `runs/low_power_layout.rst`, `runs/power.rst`). A stage of its
own repairs what the last slew repair leaves on the routed wires (`flow/eco_limits.tcl`), and the last repair stage of
every release stops the build when `make repair-check`, which judges its database as sign-off does, finds a miss. `make` builds release 2.1 by
default in `build/grade_low_power/`; `RELEASE=2.0`, `1.2` and `1.1` select the earlier releases.

Release 2.1 is **signed off**. Run r20, `make signoff` on a clean clone of commit `0adc3a3`, built releases 1.1, 1.2
and 2.1 to GDS, gave SIGNOFF PASS for releases 1.1 and 1.2, and every one of the project's own checks passed on the
three layouts. Its sign-off of release 2.1 passed every item but two rows of `tb/pending` left from r19, under which
nothing failed any more. Run r21 ran the sign-off command alone on release 2.1's configuration, on r20's build folder
from a clean clone of commit `5f2c6eb`, which only empties `tb/pending`, and gave SIGNOFF PASS (`runs/whole_signoff.rst`).
So release 2.1 rests on two runs and not on one `make signoff` alone. Releases 1.1 and 1.2 came out byte for byte as
in r19.

Releases 1.1, 1.2 and 2.0 are routed to merged GDS. Run r17, `make signoff` on a clean clone of commit `6b30702`,
built release 1.1, the ECO of release 1.2 on it and the grade from synthesis, and gave SIGNOFF PASS for all three sign-off configurations in both modes at ss, tt and ff, and every one of the project's own checks passed on the three layouts. Release 1.1's
and release 1.2's layouts came out byte for byte as in run r15. (Run r16, on commit `96180c7` with the same build
inputs, passed releases 1.1 and 1.2 and stopped in the grade's sign-off when the disk filled.) Releases 1.2, 2.0 and 2.1 are **signed off**. The figures below come from r15 for release
1.2, from r17 for the grade and from r20 and r21 for release 2.1 (build inputs of commit `0adc3a3`; the later commits
change only `tb/pending`, documents, run records and `runs/signoff.csv`); the runs are listed in `runs/README.rst`. Paths through an SRAM rest on its
typical-only timing model, so their slack, the power and the IR drop are estimates.

| Target | Limit | Release 1.2 (r15) | Release 2.0, 90 MHz grade (r17) | Release 2.1, low power (r20, r21) |
|---|---|---|---|---|
| sign-off command, both modes, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 30 checks (release 1.1: 29) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 28 checks (r21); r20 failed only on two stale `tb/pending` rows |
| core clock, lane clocks | 75 MHz, 60 MHz; grade 90 MHz, 72 MHz | 13.333 ns, 16.666 ns | 11.111 ns, 13.888 ns | 11.111 ns, 13.888 ns |
| setup, functional, ss_100C_1v60, extracted with 5% OCV | slack not negative | +0.352 ns (tt +1.319, ff +1.295 ns) | +0.691 ns (tt +1.317, ff +1.297 ns) | +1.047 ns (tt +1.320, ff +1.300 ns) |
| hold, functional, extracted with 5% OCV | slack not negative | ss +0.126 ns, ff +0.164 ns, tt +0.298 ns | ss +0.103 ns, ff +0.172 ns, tt +0.313 ns | ss +0.159 ns, ff +0.171 ns, tt +0.303 ns |
| shift mode, setup and hold | slack not negative | ss +5.661 and +0.683 ns, ff +8.137 and +0.164 ns | ss +5.863 and +0.669 ns, ff +8.230 and +0.172 ns | ss +5.643 and +0.650 ns, ff +8.139 and +0.171 ns |
| port budgets: record stream 5.3 ns, register port 6.7 ns, exciter 6.0 ns | met at the mean clock arrival | all port paths within the sign-off slack items | all port paths within the sign-off slack items | all port paths within the sign-off slack items |
| port registers and clock pin slew | within the sign-off limits | all 16 clock items pass, clock pin slew 144.6 ps at tt | all 16 clock items pass, clock pin slew 137.0 ps at tt | all 16 clock items pass, clock pin slew 134.9 ps at tt |
| core clock insertion at ss | 3.5 ns | 3.190 ns at nominal delays | 3.253 ns at nominal delays | 3.093 ns at nominal delays |
| core clock skew at ss | 0.6 ns | 0.360 ns nominal, 0.661 ns with the derates | 0.462 ns nominal, 0.764 ns with the derates | 0.351 ns nominal (aim 0.40 ns met) |
| lane clock insertion at ss | 3.0 ns | 1.609 ns at worst (X) | 1.634 ns at worst (X) | 1.608 ns at worst (Ka) |
| lane data-minus-clock spread | 0.6 ns | 0.280 ns at worst (ss) | 0.280 ns at worst (ss, hand-off of h2); per-flop report in `build/grade_90mhz/handoff/lane_report.rpt` | 0.297 ns at worst (ss, own); hand-off: spread at ss Ka 0.276, X 0.309 ns, at ff Ka 0.058, X 0.068 ns; windows at ss Ka 1.320 / 0.170 ns, X 1.301 / 0.159 ns, at ff Ka 1.305 / 0.984 ns, X 1.300 / 0.977 ns (setup / hold) |
| Gray pointer buses, delay and skew | 10 ns, 3 ns | 2.692 ns and 0.206 ns at worst (ss) | 2.653 ns and 0.507 ns at worst (ss, hand-off of h2) | 2.686 ns and 0.789 ns at worst (ss) |
| NCO frequency step and phase in one core cycle, ss, hand-off parasitics | slack not negative | Ka +1.526 and +2.056 ns, X +1.556 and +3.027 ns | Ka +1.154 and +1.668 ns, X +1.060 and +2.112 ns (hand-off of h2) | Ka +1.429 and +1.885 ns, X +1.304 and +2.340 ns |
| carrier loop update after a prompt dump | at most 22 core cycles | 5 cycles, RTL assertion | 5 cycles, same RTL and assertion | 5 cycles, same RTL and assertion |
| static IR drop, fed at the met5 strap ends, each SRAM at 4 mW | 3% per rail | 0.177% at worst, power 141.4 mW | 0.202% at worst, power 164.9 mW | 0.134% at worst |
| antennas, slew, capacitance, fanout | within limits | no net or pin over | no net or pin over | no net or pin over |
| DRC, LVS | no marker | 0 markers, LVS passes with the SRAMs as black boxes | 0 markers, LVS passes with the SRAMs as black boxes | 0 markers, LVS passes with the SRAMs as black boxes |
| sustained channel rate | 59.97 Msps; grade 71.96 | 60.002 Msps (`format_workload`) | 72.004 Msps (`format_workload`) | 72.004 Msps |
| capacity, no sample lost | 71.9 Msps; grade 86.28 | 72.005 Msps (`format_capacity`) | 86.397 Msps (`format_capacity`) | 86.397 Msps |
| synthesized cells (sign-off bar 1.5 times 76,000) | plan 38,000 | 66,931 | 69,974 | 72,860 |
| scan chains | core chains within two flops | 1632 to 1634 flops, every chain shifts | 1632 to 1633 flops, every chain shifts | 1633 to 1634 flops, every chain shifts; no macro written in shift |
| outline and starting utilization | 3:2, long edge west, 46% | 2064.94 um by 3097.41 um, 45.90% | 2064.94 um by 3097.41 um, 46.08% (derived again) | 2064.94 um by 3097.41 um, 46.22% (release 2.0's outline kept) |
| coverage, mutants | 90% lines and branches | 99.78% and 99.43%; mutants 96.7% and 95.0% | 99.78% and 99.43%; mutants 96.7% and 95.0% | 99.79% and 99.11%; mutants 90.0% and 100% |
| power, workload at tt (SRAM energies an estimate) | 2.1: at most 125 mW | 141.4 mW | 164.9 mW | 108.9 mW (estimate) |
| standard cell power (clock, sequential, combinational) | 2.1: at most 85 mW | 77.4 mW | 94.5 mW | 75.5 mW |

## Releases

| Release | Commit | Run | Result |
|---|---|---|---|---|
| 1.0 | `ec1d77f` | r12 | sign-off command passed; core clock insertion 4.000 ns at ss, missed, so not signed off |
| 1.1 | `00f5d6b` | r13 | sign-off command and every project check passed; signed off |
| 1.2 | `1dd41a6` | r15 | both sign-off configurations and every project check passed; signed off |
| 2.0 | `6b30702` | r17 | all three sign-off configurations and every project check passed; signed off |
| 2.1 (first build) | `c6645dd` | r19 | releases 1.1 and 1.2 passed again; release 2.1 missed sign-off slack and electrical on one net and the RTL comparison with release 2.0 on the macro `clk0` pins; not signed off |
| 2.1 | `0adc3a3` (`5f2c6eb` for r21) | r20, r21 | releases 1.1 and 1.2 passed byte for byte as in r19, every project check passed on the three layouts, and release 2.1's sign-off passed in r21 on r20's build; signed off |

Release 1.1 differs from 1.0 in the core clock tree, which the flow builds by its own script, in the scan clock delay
cells of the lane muxes, and in timing views of the shift mode among the hand-off views. Release 1.2 adds the sample
format by the ECO; the layout of release 1.1 keeps every cell in place, and the patch adds 514 cells and sweeps 110.
Release 2.0 is the 90 MHz grade of release 1.2's function, laid out again from synthesis; its clock tree holds two
slew bounds of its own (`runs/grade_layout.rst`). The commits after `6b30702` change only documents, run records and
`runs/signoff.csv`. Release 2.1 is the grade with clock gates, from a second patch on the same sources; it keeps
release 2.0's outline, pins and macro places. On a clean clone `make signoff` took 2 hours 47 minutes at `THREADS=8` in
r20, a figure of one machine. `make handoff` builds by default the views of release 2.1, the newest signed-off release,
into
`build/grade_low_power/handoff/`, and `RELEASE=2.0` builds the grade's views (GDS, LEF abstract, Liberty of both modes
and SPEF at ss and ff, netlists with and without physical cells, the constraints of both modes and the per-lane
report) into `build/grade_90mhz/handoff/`, and `make handoff-check` reads them back; `RELEASE=1.2` builds those of
release 1.2 in `build/lane_format/handoff/` and `RELEASE=1.1` those of release 1.1 in `build/handoff/`. The integration
notes are in `doc/integration.rst`.

## RTL freeze

The RTL is frozen at commit `54c04ec`, and locked since release 1.1. Synthesis gives 66,709 cells with 2,887,163 um2 of
cell and macro area (704,681 um2 of standard cells and 2,182,482 um2 of SRAM). At 46% starting utilization that area
needs a core of 6,276,440 um2. The 3:2 outline with the core on the placement grid is 2064.94 um wide and 3097.41 um
high, 6,395,966 um2 of die and 6,290,152 um2 of core, which gives 45.90%. The change of release 1.2 is the patch
`eco/lane_format_rtl.patch`, which the build applies to a copy. The grade synthesizes that copy at 11.111 ns into
69,974 cells (2,898,402 um2 with the SRAMs), and the same rule gives it the same outline at 46.08%. Release 2.1 adds
the clock gating patch (`eco/low_power_*.patch`) and synthesizes into 72,860 cells (2,907,186 um2); it keeps the
grade's outline by its settings, at 46.22%.

## Closed and open

Closed: the specification and interface, the reference model and its replay cases, the RTL of every unit at full
size, the top-level testbench with coverage and mutants, the constraints of both modes, synthesis, the flow from
floorplan through the designed core clock tree, routing, the antenna and slew repairs and GDS, the ECO of release
1.2 with its own sign-off configuration, patched model and testbench, and the 90 MHz grade with its own
constraints, settings, design file and sign-off configuration, and release 2.1 with its clock gating patch, its
specification, power record and layout record, signed off by r20 and r21. Release 2.1's last misses of r19 are closed
at their cause: at the grade's target density the placer had packed the Ka channel against the channel beside the
history macro, whose routes then overflowed and went far round; a target density derived from the added wire (0.34)
took the global route overflow from 2,047 tracks to 0, and a routed repair stage mends what a route still leaves. The
lane tree roots sit beside their clock muxes and both lanes' data buffers follow one rule from the measured windows.
The last repair stage of every release stops the build on a miss that `make repair-check` finds, judged as sign-off
judges, which fails on r19's database and passes on releases 1.1, 1.2 and 2.0 (`runs/repair_check.rst`). The RTL
comparison with release 2.0 passes with both macro clock pins set aside, and a proof holds every macro gate to each
edge at which `csb0` is low, with its failing copies (`runs/equivalence_releases.rst`). In r20 every project check
passed on the three layouts: the repair checks, the floorplan and scan check, the scan shift simulation through every
chain, the four-state reset check, the targets and per-lane report of each release, the path classes, the macro shift
probe, release 2.1's hand-off views read back (0 faults), the probe runs and proofs, the release comparison and the
macro gate proof. CI (`.ci/run` on a clean clone with an empty HOME) passed in 16 minutes on commit `0adc3a3`, run
beside the release run at a lower priority.

`tb/pending` is empty.

Weaknesses of release 2.1:

- Release 2.1 is signed off by two runs: r20's `make signoff` failed release 2.1's configuration only on two rows of
  `tb/pending` under which nothing failed any more, and r21 judged the same build again with the rows removed.
- The comparison with release 2.0 sets both macro clock pins aside, so what a macro does on a deselected edge rests
  on its model and the bench, and the proof of the macro gates rests on a latch model of the gate cell
  (`runs/equivalence_releases.rst`).
- Three mutants survive the locked bench on release 2.1 (90.0% caught, against 96.7% on release 2.0). Two of them,
  on the filter's state macro read register, are proved to change no output of the filter, and the third, bit 27 of
  the Ka dump tag cleared at a gate tick without a dump, changes the record's time tag and is caught by a probe run
  that places a `LOAD_PREDICTION` in the cycle after each Ka dump (`make survivors`). The sign-off command runs
  neither, and the case stands as a miss for the next testbench release (`doc/verification.rst`).
- The routed repair stage also buffers about 50 macro pins against coupling from their neighbours, which no limit asks
  for (`tools/README.rst`).
- The lane data buffers were chosen on the layout of run n4, whose Ka lane had `buf_4`. The rule priced `buf_2` at
  0.104 ns (Ka) and 0.162 ns (X) of hold at ss there, and the released layout gives 0.170 ns and 0.159 ns.
- The power figures of the measures w1 to w4 come from layouts partly on another outline, and the power and every
  SRAM figure rest on the typical-only SRAM model (estimates).

Open, and listed as weaknesses from earlier releases:

- The grade's core clock skew is 0.462 ns at ss at nominal delays and 0.764 ns with the 5% derates, against 0.360
  and 0.661 ns in release 1.2. Its latest registers hang on a tap whose routed net to its four leaves is 1,276 um
  long; the taps stand at the centres of groups of equal load, and the delay matching on the global routes only
  partly offsets a long tap net (`runs/grade_layout.rst`). The limit is judged at nominal delays, as before.
- The grade's two tree bounds (0.20 ns on the leaves' outputs and 0.4 ns on each resized cell's own output) were set
  from two misses of the first layout and three trials, not from a margin study. The skew moved between 0.390 and
  0.572 ns over the four trials with little change in the rules.
- The hand-off SPEF is extracted as sign-off extracts it, and the hand-off sessions time gate inputs as sign-off
  does, since run h2 (`runs/handoff_parasitics.rst`). Before, the router's own extraction and timing put the grade's
  worst path 0.225 ns below sign-off (+0.466 against +0.691 ns). The hand-off figures of release 1.2 in the table
  (r15) still come from the router's extraction, and its hand-off was not rebuilt. The NCO's `advance` enable did
  not get a branch of its own, since the NCO paths met by 0.9 ns without one.
- The grade has 69,974 cells, 1.84 times the planned 38,000, and its power rises to 164.9 mW.
- Release 1.2 costs setup: the new read-back of `CONTROL` bits 5:4 is built by the ECO as a chain of ten gates whose
  inputs lie across the channel, and the worst functional setup at ss is on it (+0.352 ns, against +0.975 ns in
  release 1.1). The ECO adds 514 cells against an estimate of 450, most of them buffers on the long new nets
  (`runs/lane_format_eco.rst`). The grade, built from synthesis, has no such chain.
- A stop of the lane clock in a falling-start format, with one or two joined samples at the restart, has no bench run
  (finding L2 in `doc/design_review.rst`). Changes of format and lane resets are checked against the testbench's own
  reading of the specification, not against the model, which takes one format per case.
- The rule that drops the held half in the cycle after a lane break, and not in the cycle of the break, is shown by the
  specification's timing argument and the review's sweep; the zero-delay bench cannot tell the two apart, so a fault
  that clears the flag one cycle early survives it.
- The unchanged release 1.1 testbench runs on the patched RTL as an extra bench, in the coverage and mutant checks of
  the release 1.2 and grade configurations; their gate-level runs take only the nine new runs. The new runs alone
  reach 88.9% of the branches and catch 63.3% of the drawn mutants (50.0% in control logic), so the passing coverage
  and mutant figures rest on both benches, which a run with `--release` would not count.
- The delay matching of the core tree is done on the global routes and not checked again on the extracted routes
  (findings T9 and T10). The sign-off clocks and electrical checks judge both.
- The CCSDS component sequences C2 to C6 were entered without a check against the recommendation.
- Two mutants of release 1.1 survive in the sign-off count, out of reach of the pins; a probe run catches one and a
  proof shows the other equivalent, but the sign-off command runs neither (`doc/verification.rst`).
- LVS of the netlist with physical cells against the GDS was not run.

## Using it

The project needs the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, together with the sky130A kit in `$PDK_ROOT`. Everything is built under
`build/`.

| Command | Result |
|---|---|
| `make test` | the test command of CI: lock, design and bench checks of the four configurations, coverage and mutants of releases 1.1 and 1.2, then release 2.1's synthesis through placement with every flow check and the repair check's cases, the early sign-off, the equivalence proof, the macro shift probe, the release comparison and the macro gate proof |
| `make place` | release 2.1's placed design in `build/grade_low_power/place/` (`RELEASE=2.0` for the grade in `build/grade_90mhz/`, `RELEASE=1.1` for release 1.1 in `build/place/`) |
| `make path-classes` | the worst setup by path class, the clock gate enables among them, both channels, on the synthesized netlist and at placement |
| `make cts` | the clock trees and the stage tables of the core tree from placement estimates (`cts/clock_stages.rpt`) |
| `make final` | release 2.1: the routed design, its DEF, netlist and GDS in `build/grade_low_power/final/`; `RELEASE=2.0` builds the grade and `RELEASE=1.1` release 1.1 in `build/final/` |
| `make lane-format` | release 1.2: the patched sources, the ECO on release 1.1's layout and its GDS in `build/lane_format/` |
| `make targets` | the clock, lane, Gray bus and outline targets of release 2.1's layout, judged (`build/grade_low_power/targets/`; `RELEASE=2.0`, `1.2` or `1.1` for the others) |
| `make handoff` | GDS, LEF abstract, Liberty of both modes and SPEF at ss and ff, netlist with and without physical cells, constraints of both modes and the per-lane report of release 2.1 in `build/grade_low_power/handoff/` |
| `make handoff-check` | reads every view back and compares the timing views with the block |
| `make path-classes-routed` | path classes, the NCO paths among them, on the routed layout with the hand-off parasitics at ss |
| `make pin-map` | regenerates the pin map of the integration notes |
| `make signoff` | a clean build of releases 1.1, 1.2 and 2.1 to GDS, their three sign-off configurations one after the other with `--record`, the project's own checks on the three layouts and release 2.1's hand-off views |
| `make repair-check` | the database of the last repair stage judged as sign-off judges it, in both modes at ss and ff; the stage itself runs it |
| `make power-breakdown` | the power of a sign-off run by class, unit and clock gate (`POWER_RUN` names the run) |
| `make equivalence-releases` | the RTL of release 2.0 against release 2.1 in the functional mode, with both clock pins of every macro set aside |
| `make macro-gate-proof` | the proof that every macro gate of release 2.1 passes each edge at which `csb0` is low, and the listing of the eight macros behind their gates |
| `make macro-shift` | every chain shifted with the macros preloaded, every word read back |
| `make function` | lock, design, bench, coverage and mutants of `signoff/cittern_nav.toml`, lock, design, bench and mutants of `signoff/cittern_nav_lane_format.toml`, and lock, design and bench of `signoff/cittern_nav_90mhz.toml` and `signoff/cittern_nav_90mhz_low_power.toml` |
| `make design-file` | the design file of release 2.1 (or `RELEASE=2.0`), release 1.2's runs at the grade's clocks |
| `make frozen-except` | writes the cells that the patch sweeps into the release 1.2 configuration |
| `make probes` | the bench runs that reach inside the design: the time tag carry and the acceleration step check |
| `make proofs` | the proof that the filter reads the Ka acceleration step only where its load condition does not matter |
| `make survivors` | the answers to the three surviving mutants of release 2.1 with their failing cases: `survivor-tag` (the tag probe on release 2.1 and on a copy with the mutant) and `survivor-proofs` (the two read register proofs and their faults) |
| `python3 -m model.cases` | rebuilds the replay cases in `tests/cases/` from the reference model |

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification plan (`doc/verification.rst`),
the model (`doc/model.rst`), the flow (`doc/flow.rst`) and the integration notes (`doc/integration.rst`).
