# Cittern-NAV

Cittern-NAV is the dual-band Doppler, regenerative-ranging and navigation-filter block of a deep-space transponder, on
sky130hd. Two identical receive channels, Ka band and X band, each take 12-bit IF samples at 60 Msps from a forwarded
double-data-rate lane, track the carrier and the CCSDS pseudo-noise ranging code, regenerate the range chips for the
exciter and write time-tagged observation records. A shared six-state navigation filter runs on one pipelined FP32 fused
multiply-add and aids both carrier loops. The block has eight SRAM macros, a core clock of 75 MHz, two lane clocks of
60 MHz, and a functional and a scan-shift mode.

<img src="doc/layout_routed.png" width="240" alt="routed layout">

Release 1.2 adds the lane sample format: two bits in each channel's `CONTROL` register choose among the four
arrangements of a sample's halves on the lane. It is a functional ECO on the routed layout of release 1.1, which
`make final` still builds from the frozen RTL and scripts; the RTL, model and testbench changes are patches in `eco/`,
and the flow's ECO stages are in `flow/lane_format/` (`doc/flow.rst`, `runs/lane_format_eco.rst`).

Both releases are routed to merged GDS. Run r15, `make signoff` on a clean clone of commit `1dd41a6`, built
release 1.1 and the ECO of release 1.2 on it and gave SIGNOFF PASS for both sign-off configurations in both modes at ss,
tt and ff; every one of the project's own checks and targets passed on both layouts. Release 1.2 is **signed off**. The figures below come from r15; the runs are listed in `runs/README.rst`. Paths through an SRAM
rest on its typical-only timing model, so their slack, the power and the IR drop are estimates.

| Target | Limit | Release 1.2 (ECO layout) | Run |
|---|---|---|---|
| sign-off command, release 1.2 configuration, both modes, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | r15 |
| sign-off command, release 1.1 configuration | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | r15 |
| setup, functional, ss_100C_1v60, extracted with 5% OCV | slack not negative | +0.352 ns (tt +1.319, ff +1.295 ns) | r15 |
| hold, functional, extracted with 5% OCV | slack not negative | ss +0.126 ns, ff +0.164 ns, tt +0.298 ns | r15 |
| shift mode, setup and hold | slack not negative | ss +5.661 and +0.683 ns, ff +8.137 and +0.164 ns | r15 |
| port budgets: record stream 5.3 ns, register port 6.7 ns, exciter 6.0 ns | met at the mean clock arrival | all port paths within the sign-off slack items | r15 |
| port registers and clock pin slew | within the sign-off limits | all 16 clock items pass, clock pin slew 144.6 ps at tt | r15 |
| core clock insertion at ss | 3.5 ns | 3.190 ns at nominal delays | r15 |
| core clock skew at ss | 0.6 ns | 0.360 ns at nominal delays, 0.661 ns with the derates | r15 |
| lane clock insertion at ss | 3.0 ns | 1.609 ns at worst (X) | r15 |
| lane data-minus-clock spread | 0.6 ns | 0.280 ns at worst (ss); per-flop report in `build/lane_format/handoff/lane_report.rpt` | r15 |
| Gray pointer buses, delay and skew | 10 ns, 3 ns | 2.692 ns and 0.206 ns at worst (ss) | r15 |
| static IR drop, fed at the met5 strap ends, each SRAM at 4 mW | 3% per rail | 0.177% at worst, power 141.4 mW | r15 |
| antennas, slew, capacitance, fanout | within limits | no net or pin over | r15 |
| DRC, LVS | no marker | kit DRC clean on the GDS (0 markers), LVS passes with the SRAMs as black boxes | r15 |
| frozen layout of release 1.1 | ports, pins, pin order, outline, placement, clock tree kept | kept; 110 swept gates and 20 new flops listed under `except` | r15 |
| ECO size, against the estimate of 450 added, 182 removed | at most 520 added, 220 removed, 0 moved | 514 added, 110 removed, 0 moved, 0 resized, 1139 nets rerouted | r15 |
| sustained channel rate, each format | at least 59.97 Msps | 60.002 Msps (bench run `format_workload`) | r15 |
| capacity at 72 Msps in the falling-start formats, no sample lost | at least 71.9 Msps | 72.005 Msps (bench run `format_capacity`) | r15 |
| scan chains | core chains within two flops | 1632 to 1634 flops, every chain shifts (scan shift simulation) | r15 |
| outline and starting utilization | 3:2, long edge west, 46% | 2064.94 um by 3097.41 um, 45.90% | r15 |
| coverage, mutants | 90% lines and branches | 99.78% lines, 99.43% branches; mutants 96.7% and 95.0% caught, with the release 1.1 bench as an extra bench | r15 |

## Releases

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | `ec1d77f` | r12 | sign-off command passed; core clock insertion 4.000 ns at ss, missed, so not signed off |
| 1.1 | `00f5d6b` | r13 | sign-off command and every project check passed; signed off |
| 1.2 | `1dd41a6` | r15 | both sign-off configurations and every project check passed; signed off |

Release 1.1 differs from 1.0 in the core clock tree, which the flow builds by its own script, in the scan clock delay
cells of the lane muxes, and in timing views of the shift mode among the hand-off views. Release 1.2 adds the sample
format by the ECO; the layout of release 1.1 keeps every cell in place, and the patch adds 514 cells and sweeps 110.
The commits after `1dd41a6` change only documents, run records, the routed picture and its make rule. On a clean
clone `make signoff` took 1 hour 37 minutes (17.3 GB at most) at `THREADS=8` on this machine, a figure of one machine. The hand-off views of release 1.2 (GDS, LEF abstract, Liberty of both modes and SPEF at ss and ff,
netlists with and without physical cells, the constraints of both modes and the per-lane report) are built by
`make handoff` into `build/lane_format/handoff/` and read back by `make handoff-check`; `RELEASE=1.1` builds those of
release 1.1. The integration notes are in `doc/integration.rst`.

## RTL freeze

The RTL is frozen at commit `54c04ec`, and locked since release 1.1. Synthesis gives 66,709 cells with 2,887,163 um2 of
cell and macro area (704,681 um2 of standard cells and 2,182,482 um2 of SRAM). At 46% starting utilization that area
needs a core of 6,276,440 um2. The 3:2 outline with the core on the placement grid is 2064.94 um wide and 3097.41 um
high, 6,395,966 um2 of die and 6,290,152 um2 of core, which gives 45.90%. The change of release 1.2 is the patch
`eco/lane_format_rtl.patch`, which the build applies to a copy.

## Closed and open

Closed: the specification and interface, the reference model and its replay cases, the RTL of every unit at full
size, the top-level testbench with coverage and mutants, the constraints of both modes, synthesis, the flow from
floorplan through the designed core clock tree, routing, the antenna and slew repairs and GDS, and the ECO of release
1.2 with its own sign-off configuration, patched model and testbench. The release run r15 passed both sign-off configurations and every project check: the floorplan and scan
check, the scan shift simulation through every chain and the four-state reset check on both layouts, the targets of
`make targets` and the per-lane report on both, the probe runs and the proof, and the hand-off views of release 1.2
read back. CI (`.ci/run` on a clean clone of `1dd41a6` with an empty HOME) passed in 16 minutes 12 seconds.
`signoff/pending` is empty.

Open, and listed as weaknesses:

- Release 1.2 costs setup: the new read-back of `CONTROL` bits 5:4 is built by synthesis as a chain of ten gates whose
  inputs lie across the channel, and the worst functional setup at ss is on it (+0.352 ns, against +0.975 ns in
  release 1.1). The ECO adds 514 cells against an estimate of 450, most of them buffers on the long new nets
  (`runs/lane_format_eco.rst`).
- A stop of the lane clock in a falling-start format, with one or two joined samples at the restart, has no bench run
  (finding L2 in `doc/design_review.rst`). Changes of format and lane resets are checked against the testbench's own
  reading of the specification, not against the model, which takes one format per case.
- The rule that drops the held half in the cycle after a lane break, and not in the cycle of the break, is shown by the
  specification's timing argument and the review's sweep; the zero-delay bench cannot tell the two apart, so a fault
  that clears the flag one cycle early survives it.
- The unchanged release 1.1 testbench runs on the patched RTL as an extra bench, in the coverage and mutant checks of
  the release 1.2 configuration; the gate-level runs of that configuration take only the nine new runs. The new runs
  alone reach 88.9% of the branches and catch 63.3% of the drawn mutants (50.0% in control logic), so the passing
  coverage and mutant figures rest on both benches, which a run with `--release` would not count.
- The core clock skew is judged at nominal delays (0.360 ns); with the 5% derates it reads over 0.6 ns
  (`doc/verification.rst`). Gated and free leaves sharing a tap keep about 0.08 ns of it (finding T11).
- The delay matching of the core tree is done on the global routes and not checked again on the extracted routes
  (findings T9 and T10). The sign-off clocks and electrical checks judge both, and passed.
- The block has 66,709 cells at the least legal number of range correlators, 1.76 times the planned 38,000.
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
| `make test` | the test command of CI: lock, design, bench, coverage and mutant checks, then synthesis through placement with every flow check |
| `make place` | the placed design in `build/place/` |
| `make cts` | the clock trees and the stage tables of the core tree from placement estimates (`build/cts/clock_stages.rpt`) |
| `make final` | release 1.1: the routed design, its DEF, netlist and GDS in `build/final/` |
| `make lane-format` | release 1.2: the patched sources, the ECO on release 1.1's layout and its GDS in `build/lane_format/` |
| `make targets` | the clock, lane, Gray bus and outline targets of release 1.2's layout, judged (`build/lane_format/targets/`; `RELEASE=1.1` for release 1.1) |
| `make handoff` | GDS, LEF abstract, Liberty of both modes and SPEF at ss and ff, netlist with and without physical cells, constraints of both modes and the per-lane report of release 1.2 in `build/lane_format/handoff/` |
| `make handoff-check` | reads every view back and compares the timing views with the block |
| `make pin-map` | regenerates the pin map of the integration notes |
| `make signoff` | a clean build of both releases to GDS, both sign-off configurations with `--record`, the project's own checks on both layouts and the hand-off views of release 1.2 (1 hour 37 minutes (17.3 GB at most) at `THREADS=8` on this machine) |
| `make function` | `signoff run signoff/cittern_nav.toml --only lock,design,bench,coverage,mutants`, and lock, design, bench and mutants of `signoff/cittern_nav_lane_format.toml` |
| `make frozen-except` | writes the cells that the patch sweeps into the release 1.2 configuration |
| `make probes` | the bench runs that reach inside the design: the time tag carry and the acceleration step check |
| `make proofs` | the proof that the filter reads the Ka acceleration step only where its load condition does not matter |
| `python3 -m model.cases` | rebuilds the replay cases in `tests/cases/` from the reference model |

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification plan (`doc/verification.rst`),
the model (`doc/model.rst`), the flow (`doc/flow.rst`) and the integration notes (`doc/integration.rst`).
