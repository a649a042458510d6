# Cittern-NAV

Cittern-NAV is the dual-band Doppler, regenerative-ranging and navigation-filter block of a deep-space transponder, on
sky130hd. Two identical receive channels, Ka band and X band, each take 12-bit IF samples at 60 Msps from a forwarded
double-data-rate lane, track the carrier and the CCSDS pseudo-noise ranging code, regenerate the range chips for the
exciter and write time-tagged observation records. A shared six-state navigation filter runs on one pipelined FP32 fused
multiply-add and aids both carrier loops. The block has eight SRAM macros, a core clock of 75 MHz, two lane clocks of
60 MHz, and a functional and a scan-shift mode.

<img src="doc/layout_routed.png" width="240" alt="routed layout">

The design is routed to a merged GDS, and it is **not signed off**. The figures below come from the whole sign-off
run r11 and from `make targets` on the same layout, built by `make final` from a clean build at commit `54c04ec`,
which is also the RTL freeze. The runs are listed in `runs/README.rst`. Paths through an SRAM rest on its
typical-only timing model, so their slack is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, functional, ss_100C_1v60, extracted | slack not negative | +0.750 ns (sign-off, 42 of 42 slack items pass in both modes at three corners) | r11 |
| hold, functional, ff_n40C_1v95, extracted | slack not negative | +0.168 ns (sign-off); the least hold of any corner is +0.024 ns, at ss | r11 |
| shift mode at ss, setup and hold | slack not negative | +5.546 ns and +0.700 ns (sign-off) | r11 |
| port registers and clock pin slew | within the sign-off limits | all clock items pass in both modes, clock pin slew 147.3 ps at tt | r11 |
| core clock insertion and skew at ss | 3.5 ns, 0.6 ns | 4.636 ns (**missed**), 0.411 ns | r11 |
| lane clock insertion at ss | 3.0 ns | 1.776 ns (Ka), 1.458 ns (X) | r11 |
| lane data-minus-clock spread, ss and ff | 0.6 ns | Ka 0.293 and 0.076 ns, X 0.150 and 0.022 ns | r11 |
| Gray pointer buses, delay and skew | 10 ns, 3 ns | 3.844 ns and 1.589 ns at worst (Ka write pointer, ss) | r11 |
| static IR drop, fed at the met5 strap ends, each SRAM at 4 mW | 3% per rail | 0.18% at worst, power 136 mW | r11 |
| DRC, LVS | no marker | kit DRC clean on the GDS (0 markers), LVS passes with the SRAMs as black boxes | r11 |
| antennas | none | 8 nets over the met4 ratio by up to 4% (**missed**) | r11 |
| slew, capacitance, fanout | within limits | 6 pins over the 0.5 ns slew limit, worst 0.620 ns (**missed**) | r11 |
| routing layers | met1 to met4 | met1 to met4, no router violation; 212 tracks of global overflow before detailed routing | r11 |
| sustained channel rate | at least 59.97 Msps | 60.002 Msps (bench run `workload`) | r11 |
| capacity at 72 Msps, no sample lost | at least 71.9 Msps | 72.005 Msps (bench run `capacity`) | r11 |
| cells | about 38,000 planned | 66,709 synthesized at 42 correlators | r11 |
| outline and starting utilization | 3:2, long edge west, 46% | 2064.94 um by 3097.41 um, 45.90% | r11 |
| coverage, mutants | 90% lines and branches | 99.78% lines, 99.42% branches; mutants 96.7% and 95.0% caught | r11 |

## RTL freeze

The RTL is frozen at commit `54c04ec`. Synthesis gives 66,709 cells with 2,887,163 um2 of cell and macro area
(704,681 um2 of standard cells and 2,182,482 um2 of SRAM). At 46% starting utilization that area needs a core of
6,276,440 um2. The 3:2 outline with the core on the placement grid is 2064.94 um wide and 3097.41 um high, 6,395,966
um2 of die and 6,290,152 um2 of core, which gives 45.90%. After freeze an RTL change needs a reason from a report, a
review or a failing test.

## Closed and open

Closed: the specification and interface, the reference model and its replay cases, the RTL of every unit at full
size, the top-level testbench (all twelve runs pass from zero, random and all-ones starts, and on the synthesized
netlist in four states), coverage and mutants in CI, the constraints of both modes, synthesis, and the flow from
floorplan through clock trees, routing, ECO and GDS. The whole sign-off run r11 passed every check except antenna and
electrical, with DRC, LVS, IR drop, crossings, slack and clocks clean. The project's own checks pass: the floorplan
and scan check, the scan shift simulation through every chain, the four-state reset check, and the lane, Gray bus,
outline and lane clock targets. The hand-off views are built by `make handoff`.

Open, each with its figure in `signoff/pending`:

- Antennas: eight nets break the met4 ratio by up to 4%. The router's own antenna check passes them
  (`runs/whole_signoff.rst`).
- Electrical: six scan enable and repair buffer pins reach 0.620 ns of slew against 0.5 ns, on a net that the detailed
  router took 661 um round the Ka lane corner after the last repair.
- The core clock insertion is 4.636 ns at ss against 3.5 ns. Three attempts to put the clock gates at the leaves did
  not meet it (`runs/clock_insertion.rst`).
- The global route keeps 212 tracks of overflow before detailed routing, which the detailed router clears.
- The block has 66,709 cells at the least legal number of range correlators, 1.76 times the planned 38,000
  (`runs/synthesis_size.rst`).
- The CCSDS component sequences C2 to C6 were entered without a check against the recommendation, and the order of
  the lane halves has not been confirmed against the digitizer's own specification.
- Two mutants survive in the sign-off count, out of reach of the pins. A run that preloads the time tag catches one
  and a proof shows the other equivalent, but the sign-off command runs neither (`doc/verification.rst`).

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
| `make handoff` | GDS, LEF abstract, Liberty and SPEF at ss and ff, netlist, constraints and lane report in `build/handoff/` |
| `make signoff` | a clean build to GDS, the whole sign-off run, the project's own checks and the hand-off views |
| `make function` | `signoff run signoff/cittern_nav.toml --only lock,design,bench,coverage,mutants` |
| `make probes` | the bench runs that reach inside the design: the time tag carry and the acceleration step check |
| `make proofs` | the proof that the filter reads the Ka acceleration step only where its load condition does not matter |
| `python3 -m model.cases` | rebuilds the replay cases in `tests/cases/` from the reference model |

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification plan (`doc/verification.rst`),
the model (`doc/model.rst`), the flow (`doc/flow.rst`) and the integration notes (`doc/integration.rst`).
