# Cittern-NAV

Cittern-NAV is the dual-band Doppler, regenerative-ranging and navigation-filter block of a deep-space transponder, on
sky130hd. Two identical receive channels, Ka band and X band, each take 12-bit IF samples at 60 Msps from a forwarded
double-data-rate lane, track the carrier and the CCSDS pseudo-noise ranging code, regenerate the range chips for the
exciter and write time-tagged observation records. A shared six-state navigation filter runs on one pipelined FP32 fused
multiply-add and aids both carrier loops. The block has eight SRAM macros, a core clock of 75 MHz, two lane clocks of
60 MHz, and a functional and a scan-shift mode.

<img src="doc/layout_routed.png" width="240" alt="routed layout">

The design is routed to a merged GDS, and it is **not signed off**. Two sets of figures stand below. The routed
figures come from run r9, made on commit `5e87774`, whose RTL differs from the current one by the fixes for random
start states and a rewritten offset write in the range correlators, and whose scan port budgets were later changed.
The placed figures come from the CI run p9 of commit `18e8418`. The runs are listed in `runs/README.rst`. Paths
through an SRAM rest on its typical-only timing model, so their slack is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup, functional, ss_100C_1v60, extracted | slack not negative | +0.245 ns (sign-off, 42 of 42 slack items pass in both modes and at three corners) | r9 |
| hold, functional, ff_n40C_1v95, extracted | slack not negative | +0.160 ns (sign-off) | r9 |
| shift mode at ss, setup and hold | slack not negative | +8.236 ns and +0.709 ns (sign-off) | r9 |
| core clock insertion and skew at ss | 3.5 ns, 0.6 ns | 3.935 ns (**missed**), 0.577 ns | r9 |
| lane clock insertion at ss | 3.0 ns | 1.528 ns (Ka), 1.605 ns (X) | r9 |
| lane data-minus-clock spread, ss and ff | 0.6 ns | Ka 0.325 and 0.082 ns, X 0.122 and 0.009 ns (the flow's extraction) | r9 |
| Gray pointer buses | 10 ns, 3 ns skew | bounded in the constraints, not measured | |
| static IR drop, each SRAM at 4 mW | 3% per rail | 0.17% (vccd1), 0.18% (vssd1), power 133 mW | r8 |
| DRC, LVS | no marker | kit DRC clean on r9, LVS passed on r8 | r8, r9 |
| antennas | none | 5 nets over the met4 ratio by up to 6% (**missed**) | r9 |
| routing layers, overflow | met1 to met4, none | met1 to met4, no router violation, 1 track of global overflow on one edge | r9 |
| sustained channel rate | at least 59.97 Msps | 60.002 Msps (bench run `workload`) | bench |
| capacity at 72 Msps, no sample lost | at least 71.9 Msps | 72.005 Msps (bench run `capacity`) | bench |
| cells | about 38,000 planned, at most 114,000 synthesized | 66,277 synthesized at 42 correlators | p9 |
| starting utilization | 46% | 45.90%, die 2064.94 um by 3097.41 um | p9 |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.78% and 99.42%; 29 of 30 and 19 of 20 caught | bench |

## Closed and open

Closed: the specification and interface, the reference model and its replay cases, the RTL of every unit at full
size, the top-level testbench (all twelve runs pass from zero, random and all-ones starts, and on the synthesized
netlist in four states), coverage and mutants, the constraints of both modes, synthesis, and the flow from floorplan
through clock trees, routing, ECO and GDS, with the floorplan and scan checks, the scan shift simulation through every
chain, the four-state reset check, equivalence of the placed netlist with the RTL and the early sign-off checks in CI.

Open, each with its figure in `signoff/pending`:

- No whole sign-off run has been made on the current RTL and layout. The last one (r8) failed antennas, clocks,
  electrical, crossings, sdc and record; the crossings, scan port budgets and SRAM pin entries have been fixed since
  and wait for the next whole run.
- The core clock insertion is 3.935 ns at ss against 3.5 ns, and the scan clock reaches the lane registers 3.6 ns
  before the core registers in shift mode.
- Five nets break the met4 antenna ratio by up to 6%.
- The per-lane report from sign-off extraction and the Gray bus measurement are not written yet.
- The block has 66,277 cells at the least legal number of range correlators, 1.74 times the planned 38,000. The
  observables, the filter and the channels' own logic are larger than planned (`runs/synthesis_size.rst`).
- The CCSDS component sequences C2 to C6 were entered without a check against the recommendation, and the order of
  the lane halves has not been confirmed against the digitizer's own specification.
- Two mutants survive, each out of reach of the pins (`doc/verification.rst`).
- RTL freeze has not been declared. The hand-off views (LEF, Liberty, SPEF) are not built yet.

## Using it

The project needs the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, together with the sky130A kit in `$PDK_ROOT`. Everything is built under
`build/`.

| Command | Result |
|---|---|
| `make test` | the test command of CI: lock, design, bench, coverage and mutant checks, then synthesis through placement with every flow check |
| `make place` | the placed design in `build/place/` |
| `make final` | the routed design, its DEF, netlist and GDS in `build/final/` |
| `make function` | `signoff run signoff/cittern_nav.toml --only lock,design,bench,coverage,mutants` |
| `python3 -m model.cases` | rebuilds the replay cases in `tests/cases/` from the reference model |

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification plan (`doc/verification.rst`),
the model (`doc/model.rst`), the flow (`doc/flow.rst`) and the integration notes (`doc/integration.rst`).
