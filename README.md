# Cittern-NAV

Cittern-NAV is the dual-band Doppler, regenerative-ranging and navigation-filter block of a deep-space transponder, on
sky130hd. Two identical receive channels, Ka band and X band, each take 12-bit IF samples at 60 Msps from a forwarded
double-data-rate lane, track the carrier and the CCSDS pseudo-noise ranging code, regenerate the range chips for the
exciter and write time-tagged observation records. A shared six-state navigation filter runs on one pipelined FP32 fused
multiply-add and aids both carrier loops. The block has eight SRAM macros, a core clock of 75 MHz, two lane clocks of
60 MHz, and a functional and a scan-shift mode.

<img src="doc/layout_routed.png" width="240" alt="routed layout">

The block is routed to a merged GDS and passes the sign-off command in both modes at ss, tt and ff, but it is **not
signed off**, because the project's own core clock insertion target is missed (4.000 ns at ss against 3.5 ns). The
figures below come from run r12, `make signoff` on a clean clone of commit `ec1d77f`, which is release 1.0. The runs are
listed in `runs/README.rst`. Paths through an SRAM rest on its typical-only timing model, so their slack, the power and
the IR drop are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| sign-off command, both modes, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r12 |
| setup, functional, ss_100C_1v60, extracted with 5% OCV | slack not negative | +1.162 ns (tt +1.320, ff +1.300 ns) | r12 |
| hold, functional, extracted with 5% OCV | slack not negative | ff +0.169 ns, ss +0.247 ns, tt +0.270 ns | r12 |
| shift mode, setup and hold | slack not negative | ss +4.936 and +0.718 ns, ff +7.889 and +0.175 ns | r12 |
| port budgets: record stream 5.3 ns, register port 6.7 ns, exciter 6.0 ns | met at the mean clock arrival | all port paths within the sign-off slack items | r12 |
| port registers and clock pin slew | within the sign-off limits | all 16 clock items pass, clock pin slew 132.6 ps at tt | r12 |
| core clock insertion at ss | 3.5 ns | 4.000 ns at nominal delays (**missed**), 4.200 ns with the derates | r12 |
| core clock skew at ss | 0.6 ns | 0.221 ns at nominal delays, 0.610 ns with the derates | r12 |
| lane clock insertion at ss | 3.0 ns | 1.521 ns (Ka), 1.463 ns (X) | r12 |
| lane data-minus-clock spread | 0.6 ns | 0.179 ns at worst (ss); per-flop report in `build/handoff/lane_report.rpt` | r12 |
| Gray pointer buses, delay and skew | 10 ns, 3 ns | 3.212 ns and 0.563 ns at worst (ss) | r12 |
| static IR drop, fed at the met5 strap ends, each SRAM at 4 mW | 3% per rail | 0.174% at worst, power 135.3 mW | r12 |
| antennas, slew, capacitance, fanout | within limits | no net or pin over | r12 |
| DRC, LVS | no marker | kit DRC clean on the GDS (0 markers), LVS passes with the SRAMs as black boxes | r12 |
| routing layers | met1 to met4 | met1 to met4, no global route overflow, no router violation | r12 |
| sustained channel rate | at least 59.97 Msps | 60.002 Msps (bench run `workload`) | r12 |
| capacity at 72 Msps, no sample lost | at least 71.9 Msps | 72.005 Msps (bench run `capacity`) | r12 |
| cells | about 38,000 planned | 66,709 synthesized at 42 correlators | r12 |
| outline and starting utilization | 3:2, long edge west, 46% | 2064.94 um by 3097.41 um, 45.90% | r12 |
| coverage, mutants | 90% lines and branches | 99.78% lines, 99.42% branches; mutants 96.7% and 95.0% caught | r12 |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its RTL, constraints, flow and sign-off configuration are those of commit
`ec1d77f`, on which `make signoff` ran from a clean clone in 32 minutes 47 seconds at `THREADS=8` (run r12). The
sign-off command passed, and every project check passed except `make targets`, which misses the core clock insertion.
The hand-off views (GDS, LEF abstract, Liberty and SPEF at ss and ff, netlists with and without physical cells, the
constraints of both modes and the per-lane report) are built by `make handoff` into `build/handoff/` and read back by
`make handoff-check`. The integration notes are in `doc/integration.rst`.

## RTL freeze

The RTL is frozen at commit `54c04ec`. Synthesis gives 66,709 cells with 2,887,163 um2 of cell and macro area
(704,681 um2 of standard cells and 2,182,482 um2 of SRAM). At 46% starting utilization that area needs a core of
6,276,440 um2. The 3:2 outline with the core on the placement grid is 2064.94 um wide and 3097.41 um high, 6,395,966
um2 of die and 6,290,152 um2 of core, which gives 45.90%. No RTL change was made after the freeze.

## Closed and open

Closed: the specification and interface, the reference model and its replay cases, the RTL of every unit at full
size, the top-level testbench with coverage and mutants, the constraints of both modes, synthesis, and the flow from
floorplan through clock trees, routing, the antenna and slew repairs after the last route, and GDS. The whole sign-off
run r12 passed every check. The project's own checks pass: the floorplan and scan check, the scan shift simulation
through every chain, the four-state reset check, the probe runs and the proof, the hand-off views read back, and the
lane, Gray bus, outline and lane clock targets.

Open:

- The core clock insertion is 4.000 ns at ss against 3.5 ns, with 0.221 ns of skew (`signoff/pending`). Six
  different trees missed it, among them a tree built by script with the gates at the leaves, and the stage tables show
  that about ten cells of 0.15 ns to 0.45 ns each are needed from the west pin to the far sinks
  (`runs/clock_insertion.rst`, `doc/design_review.rst`).
- The core clock skew is judged at nominal delays (0.221 ns). With the 5% derates of the constraints it reads 0.610 ns
  at ss, just over 0.6 ns (`doc/verification.rst` gives the reason for judging it at nominal delays).
- The block has 66,709 cells at the least legal number of range correlators, 1.76 times the planned 38,000
  (`runs/synthesis_size.rst`).
- The CCSDS component sequences C2 to C6 were entered without a check against the recommendation, and the order of
  the lane halves has not been confirmed against the digitizer's own specification.
- Two mutants survive in the sign-off count, out of reach of the pins. A probe run that preloads the time tag catches
  one and a proof shows the other equivalent, but the sign-off command runs neither (`doc/verification.rst`).
- The scan clock delay cells on the lane muxes are set by hand for the core tree's insertion (`doc/verification.rst`).

## Using it

The project needs the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, together with the sky130A kit in `$PDK_ROOT`. Everything is built under
`build/`.

| Command | Result |
|---|---|
| `make test` | the test command of CI: lock, design, bench, coverage and mutant checks, then synthesis through placement with every flow check |
| `make place` | the placed design in `build/place/` |
| `make final` | the routed design, its DEF, netlist and GDS in `build/final/` |
| `make targets` | the clock, lane, Gray bus and outline targets of the routed design, judged (`build/targets/`) |
| `make handoff` | GDS, LEF abstract, Liberty and SPEF at ss and ff, netlist with and without physical cells, constraints of both modes and the per-lane report in `build/handoff/` |
| `make handoff-check` | reads every view back and compares the timing views with the block |
| `make pin-map` | regenerates the pin map of the integration notes |
| `make signoff` | a clean build to GDS, the whole sign-off run with `--record`, the project's own checks and the hand-off views (33 minutes at `THREADS=8`) |
| `make function` | `signoff run signoff/cittern_nav.toml --only lock,design,bench,coverage,mutants` |
| `make probes` | the bench runs that reach inside the design: the time tag carry and the acceleration step check |
| `make proofs` | the proof that the filter reads the Ka acceleration step only where its load condition does not matter |
| `python3 -m model.cases` | rebuilds the replay cases in `tests/cases/` from the reference model |

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification plan (`doc/verification.rst`),
the model (`doc/model.rst`), the flow (`doc/flow.rst`) and the integration notes (`doc/integration.rst`).
