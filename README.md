# Cittern-NAV

Cittern-NAV is the dual-band Doppler, regenerative-ranging and navigation-filter block of a deep-space transponder, on
sky130hd. Two identical receive channels, Ka band and X band, each take 12-bit IF samples at 60 Msps from a forwarded
double-data-rate lane, track the carrier and the CCSDS pseudo-noise ranging code, regenerate the range chips for the
exciter and write time-tagged observation records. A shared six-state navigation filter runs on one pipelined FP32 fused
multiply-add and aids both carrier loops. The block has eight SRAM macros, a core clock of 75 MHz, two lane clocks of
60 MHz, and a functional and a scan-shift mode.

<img src="doc/layout_placed.png" width="240" alt="placed layout">

The design is placed, not yet routed, and it is **not signed off**. The figures below come from commit `18e8418`, with
the runs named in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at ss_100C_1v60 | 13.333 ns, slack not negative | +0.385 ns after detailed placement, ideal clock | p9 |
| Ka and X lane clocks, setup | 16.666 ns, slack not negative | +0.062 ns and +0.232 ns after placement | p9 |
| hold at ss, core and lanes | not negative | +0.172 ns and +0.715 ns after placement (fast corner not yet run) | p9 |
| scan clock, shift mode | 40 ns | +6.27 ns setup, +0.47 ns hold after placement | p9 |
| sustained channel rate | at least 59.97 Msps | 60.002 Msps (bench run `workload`) | bench |
| capacity at 72 Msps, no sample lost | at least 71.9 Msps | 72.005 Msps (bench run `capacity`) | bench |
| cells | about 38,000 planned, at most 114,000 synthesized | 66,277 synthesized at 42 correlators | p9 |
| starting utilization | 46% | 45.90%, die 2064.94 um by 3097.41 um | p9 |
| routing layers | signals met1 to met4, met5 for power | met1 to met4 after placement, trial route 121% at its tightest | p9 |
| core clock skew and insertion | 0.6 ns, 3.5 ns | not measured, no clock tree yet | |
| lane clock insertion, lane spread | 3.0 ns, 0.6 ns | not measured | |
| Gray pointer buses | 10 ns, 3 ns skew | bounded in the constraints, not measured | |
| static IR drop | 3% per rail | not measured | |
| setup and hold with extracted parasitics, both modes and corners | not negative | not run | |
| DRC, LVS, antennas | none | not run | |

## Closed and open

Closed: the specification and interface, the reference model and its replay cases, the RTL of every unit at full
size, the top-level testbench with all twelve runs passing from zero, random and all-ones starts, the mutant check, the constraints of both modes, synthesis, and the flow through detailed placement with
the floorplan and scan checks, equivalence of the placed netlist with the RTL, and the early sign-off checks on the
placed design.

Open:

- Six mutants survive the bench, and coverage is not yet measured in CI.
- The block has 66,277 cells at the least legal number of range correlators, 1.74 times the planned 38,000. The
  observables, the filter and the channels' own logic are larger than planned (`runs/synthesis_size.rst`).
- The CCSDS component sequences C2 to C6 were entered without a check against the recommendation.
- Clock trees, routing, extraction, the fast corner, the lane and Gray figures, IR drop, DRC, LVS and the hand-off
  views are not built yet.

## Using it

The project needs the sign-off command `signoff`, and the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`, together with the sky130A kit in `$PDK_ROOT`. Everything is built under
`build/`.

| Command | Result |
|---|---|
| `make test` | the test command of CI: lock, design and bench checks, then synthesis through placement with every flow check |
| `make place` | the placed design in `build/place/` |
| `make function` | `signoff run signoff/cittern_nav.toml --only lock,design,bench,coverage,mutants` |
| `python3 -m model.cases` | rebuilds the replay cases in `tests/cases/` from the reference model |

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface and registers
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the verification plan (`doc/verification.rst`),
the model (`doc/model.rst`), the flow (`doc/flow.rst`) and the integration notes (`doc/integration.rst`).
