# Cittern-NAV

Cittern-NAV is the dual-band Doppler, regenerative-ranging and navigation-filter block of a deep-space transponder, on
sky130hd. Two identical receive channels, Ka band and X band, each take 12-bit IF samples at 60 Msps from a forwarded
double-data-rate lane, track the carrier and the CCSDS pseudo-noise ranging code, regenerate the range chips for the
exciter and write time-tagged observation records. A shared six-state navigation filter runs on one pipelined FP32 fused
multiply-add and aids both carrier loops. The block has eight SRAM macros, a core clock of 75 MHz, two lane clocks of
60 MHz, and a functional and a scan-shift mode.

<img src="doc/layout_routed.png" width="240" alt="routed layout">

The block is routed to a merged GDS, passes the sign-off command in both modes at ss, tt and ff, and passes every one
of the project's own checks and targets: it is **signed off** as release 1.1. The figures below come from run r13,
`make signoff` on a clean clone of commit `00f5d6b`. The runs are listed in `runs/README.rst`. Paths through an SRAM
rest on its typical-only timing model, so their slack, the power and the IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off command, both modes, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r13 |
| setup, functional, ss_100C_1v60, extracted with 5% OCV | slack not negative | +0.975 ns (tt +1.320, ff +1.296 ns) | r13 |
| hold, functional, extracted with 5% OCV | slack not negative | ss +0.125 ns, ff +0.164 ns, tt +0.298 ns | r13 |
| shift mode, setup and hold | slack not negative | ss +5.700 and +0.683 ns, ff +8.154 and +0.164 ns | r13 |
| port budgets: record stream 5.3 ns, register port 6.7 ns, exciter 6.0 ns | met at the mean clock arrival | all port paths within the sign-off slack items | r13 |
| port registers and clock pin slew | within the sign-off limits | all 16 clock items pass, clock pin slew 142.1 ps at tt | r13 |
| core clock insertion at ss | 3.5 ns | 3.188 ns at nominal delays, 3.347 ns with the derates | r13 |
| core clock skew at ss | 0.6 ns | 0.361 ns at nominal delays, 0.662 ns with the derates | r13 |
| lane clock insertion at ss | 3.0 ns | 1.599 ns (Ka), 1.609 ns (X) | r13 |
| lane data-minus-clock spread | 0.6 ns | 0.280 ns at worst (ss); per-flop report in `build/handoff/lane_report.rpt` | r13 |
| Gray pointer buses, delay and skew | 10 ns, 3 ns | 2.692 ns and 0.206 ns at worst (ss) | r13 |
| static IR drop, fed at the met5 strap ends, each SRAM at 4 mW | 3% per rail | 0.177% at worst, power 141.1 mW | r13 |
| antennas, slew, capacitance, fanout | within limits | no net or pin over | r13 |
| DRC, LVS | no marker | kit DRC clean on the GDS (0 markers), LVS passes with the SRAMs as black boxes | r13 |
| routing layers | met1 to met4 | met1 to met4, no router violation (3 tracks of global route overflow, cleared in detail) | r13 |
| sustained channel rate | at least 59.97 Msps | 60.002 Msps (bench run `workload`) | r13 |
| capacity at 72 Msps, no sample lost | at least 71.9 Msps | 72.005 Msps (bench run `capacity`) | r13 |
| cells | about 38,000 planned | 66,709 synthesized at 42 correlators | r13 |
| outline and starting utilization | 3:2, long edge west, 46% | 2064.94 um by 3097.41 um, 45.90% | r13 |
| coverage, mutants | 90% lines and branches | 99.78% lines, 99.42% branches; mutants 96.7% and 95.0% caught | r13 |

## Releases

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | `ec1d77f` | r12 | sign-off command passed; core clock insertion 4.000 ns at ss, missed, so not signed off |
| 1.1 | `00f5d6b` | r13 | sign-off command and every project check passed; signed off |

Release 1.1 differs from 1.0 in the core clock tree, which the flow now builds by its own script
(`flow/core_clock_tree.tcl`, `runs/clock_insertion.rst`), in the scan clock delay cells of the lane muxes, which the
flow derives from the built trees, and in timing views of the shift mode among the hand-off views. The commits after
`00f5d6b` change only documents, run records and a comment. On a clean clone `make signoff` took 46 minutes 46 seconds
at `THREADS=8` on this machine (15.7 GB at most); it is a figure of one machine, and r12 took 32 minutes 47 seconds on
another. The hand-off views (GDS, LEF abstract, Liberty of both modes and SPEF at ss and ff, netlists with and without
physical cells, the constraints of both modes and the per-lane report) are built by `make handoff` into
`build/handoff/` and read back by `make handoff-check`. The integration notes are in `doc/integration.rst`.

## RTL freeze

The RTL is frozen at commit `54c04ec`. Synthesis gives 66,709 cells with 2,887,163 um2 of cell and macro area
(704,681 um2 of standard cells and 2,182,482 um2 of SRAM). At 46% starting utilization that area needs a core of
6,276,440 um2. The 3:2 outline with the core on the placement grid is 2064.94 um wide and 3097.41 um high, 6,395,966
um2 of die and 6,290,152 um2 of core, which gives 45.90%. No RTL change was made after the freeze.

## Closed and open

Closed: the specification and interface, the reference model and its replay cases, the RTL of every unit at full
size, the top-level testbench with coverage and mutants, the constraints of both modes, synthesis, and the flow from
floorplan through the designed core clock tree, routing, the antenna and slew repairs after the last route, and GDS.
The whole sign-off run r13 passed every check, and the project's own checks pass: the floorplan and scan check, the
scan shift simulation through every chain, the four-state reset check, the probe runs and the proof, the hand-off
views of both modes read back, and every target of `make targets`. `signoff/pending` is empty.

Open, and listed as weaknesses:

- The core clock skew is judged at nominal delays (0.361 ns). With the 5% derates of the constraints it reads 0.662 ns
  at ss, over 0.6 ns (`doc/verification.rst` gives the reason for judging it at nominal delays). Gated and free leaves
  sharing a tap keep about 0.08 ns of it (`doc/design_review.rst`, finding T11).
- The delay matching of the core tree is done on the global routes and not checked again on the extracted routes. On
  r13 the latest sink passes a tap and a leaf that it made smaller, and a tap step is not tested for its own slew
  (findings T9 and T10). The sign-off clocks and electrical checks judge both, and passed.
- The block has 66,709 cells at the least legal number of range correlators, 1.76 times the planned 38,000
  (`runs/synthesis_size.rst`).
- The CCSDS component sequences C2 to C6 were entered without a check against the recommendation, and the order of
  the lane halves has not been confirmed against the digitizer's own specification.
- Two mutants survive in the sign-off count, out of reach of the pins. A probe run that preloads the time tag catches
  one and a proof shows the other equivalent, but the sign-off command runs neither (`doc/verification.rst`).
- The late output arcs of the timing views stand up to 6.2 ps above the block's own timing on r13, against a
  tolerance of 10 ps in `make handoff-check` (`runs/handoff_views.rst`).
- LVS of the netlist with physical cells against the GDS was not run.

## Using it

The project needs the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, together with the sky130A kit in `$PDK_ROOT`. Everything is built under
`build/`.

| Command | Result |
|---|---|
| `make test` | the test command of CI: lock, design, bench, coverage and mutant checks, then synthesis through placement with every flow check |
| `make place` | the placed design in `build/place/` |
| `make cts` | the clock trees and the stage tables of the core tree from placement estimates (`build/cts/clock_stages.rpt`) |
| `make final` | the routed design, its DEF, netlist and GDS in `build/final/` |
| `make targets` | the clock, lane, Gray bus and outline targets of the routed design, judged (`build/targets/`) |
| `make handoff` | GDS, LEF abstract, Liberty of both modes and SPEF at ss and ff, netlist with and without physical cells, constraints of both modes and the per-lane report in `build/handoff/` |
| `make handoff-check` | reads every view back and compares the timing views with the block |
| `make pin-map` | regenerates the pin map of the integration notes |
| `make signoff` | a clean build to GDS, the whole sign-off run with `--record`, the project's own checks and the hand-off views (47 minutes at `THREADS=8` on this machine) |
| `make function` | `signoff run signoff/cittern_nav.toml --only lock,design,bench,coverage,mutants` |
| `make probes` | the bench runs that reach inside the design: the time tag carry and the acceleration step check |
| `make proofs` | the proof that the filter reads the Ka acceleration step only where its load condition does not matter |
| `python3 -m model.cases` | rebuilds the replay cases in `tests/cases/` from the reference model |

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification plan (`doc/verification.rst`),
the model (`doc/model.rst`), the flow (`doc/flow.rst`) and the integration notes (`doc/integration.rst`).
