# Cittern-NAV

Cittern-NAV is the dual-band Doppler, regenerative-ranging and navigation-filter block of a deep-space transponder, on
sky130hd. Two identical receive channels, Ka band and X band, each take 12-bit IF samples at 60 Msps from a forwarded
double-data-rate lane, track the carrier and the CCSDS pseudo-noise ranging code, regenerate the range chips for the
exciter and write time-tagged observation records. A shared six-state navigation filter runs on one pipelined FP32 fused
multiply-add and aids both carrier loops. The block has eight SRAM macros, a core clock of 75 MHz, two lane clocks of
60 MHz, and a functional and a scan-shift mode. It comes in two grades with one function: release 1.3 at 75 MHz, and
release 2.3 at 90 MHz (lanes at 72 MHz) with clock gates. Both carry the fixes of the T4B range code, the prediction
bank switch, the stop at an update start and the gain read-back, laid out from synthesis.

<img src="doc/layout_routed.png" width="240" alt="routed layout of release 2.3">

Releases 1.3 (75 MHz) and 2.3 (90 MHz) are **signed off** by run r33: `make signoff` on a clean clone of commit
`69e46ac` built both from synthesis to GDS, gave SIGNOFF PASS with the release bars for both, and every project check
passed. Later commits change only documents and run records. Releases 1.2 and 2.1/2.2 stay signed off by run r23
(commit `4426a57`). The figures below come from r33, but for release 1.3's NCO
paths, which come from run j3 on the same layout. Paths through an SRAM rest on its typical-only timing model, so
their slack, the power and the IR drop are estimates.

| Target | Limit | Release 1.3, 75 MHz | Release 2.3, 90 MHz |
|--------|-------|---------------------|---------------------|
| sign-off command with the release bars, both modes, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 29 checks and lock not applicable in the clean clone | SIGNOFF PASS, 29 checks and lock not applicable in the clean clone |
| core clock, lane clocks | 75 MHz, 60 MHz (2.3: 90 MHz, 72 MHz) | 13.333 ns, 16.666 ns | 11.111 ns, 13.888 ns |
| setup, functional, ss_100C_1v60, extracted with 5% OCV | slack not negative | +0.859 ns (tt +1.315, ff +1.308 ns) | +0.675 ns (tt +1.314, ff +1.297 ns) |
| hold, functional, extracted with 5% OCV | slack not negative | ss +0.148 ns, ff +0.166 ns, tt +0.313 ns | ss +0.202 ns, ff +0.162 ns, tt +0.296 ns |
| shift mode, setup and hold | slack not negative | ss +6.216 and +0.604 ns, ff +8.334 and +0.166 ns | ss +5.761 and +0.673 ns, ff +8.181 and +0.162 ns |
| port budgets (record stream, register port, exciter) | 5.3, 6.7, 6.0 ns at the mean clock arrival | all port paths within the sign-off slack items | all port paths within the sign-off slack items |
| port registers and clock pin slew | within the sign-off limits | all 16 clock items pass, 149.19 ps at tt | all 16 clock items pass, 129.5 ps at tt |
| core clock insertion at ss | 3.5 ns | 3.265 ns at nominal delays | 3.227 ns at nominal delays |
| core clock skew at ss | 0.6 ns | 0.496 ns nominal | 0.381 ns nominal |
| lane clock insertion at ss | 3.0 ns | 1.629 ns at worst (X) | 1.609 ns at worst (Ka) |
| lane data-minus-clock spread | 0.6 ns | 0.286 ns at worst (ss) | 0.261 ns at worst (ss) |
| Gray pointer buses, delay and skew | 10 ns, 3 ns | 2.665 ns and 0.479 ns at worst (ss) | 2.736 ns and 1.070 ns at worst (ss) |
| NCO step and phase in one core cycle, ss, hand-off parasitics | slack not negative | Ka +1.660 and +2.550 ns, X +2.950 and +3.937 ns | Ka +1.217 and +1.472 ns, X +1.023 and +1.909 ns |
| carrier loop update after a prompt dump | at most 22 core cycles | 5 cycles, RTL assertion | 5 cycles, same RTL and assertion |
| static IR drop, fed at the met5 strap ends, each SRAM at 4 mW | 3% per rail | 0.179% at worst (estimate) | 0.133% at worst (estimate) |
| antennas, slew, capacitance, fanout | within limits | no net or pin over | no net or pin over |
| DRC, LVS | no marker | 0 markers, LVS passes with the SRAMs as black boxes | 0 markers, LVS passes with the SRAMs as black boxes |
| sustained channel rate | 59.97 Msps (2.3: 71.96) | 60.002 Msps (`format_workload`) | 72.004 Msps |
| capacity, no sample lost | 71.9 Msps (2.3: 86.28) | 72.005 Msps (`format_capacity`) | 86.397 Msps |
| synthesized cells (sign-off bar 1.5 times 76,000) | plan 38,000 | 67,205 | 72,923 |
| outline and starting utilization | 3:2, long edge west, 46% | 2064.94 um by 3097.41 um, 45.98% | 2064.94 um by 3097.41 um, 46.17% |
| coverage and mutants, own bench alone | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 99.78% and 99.43%, mutants 29 of 30 and 19 of 20 | 99.79% and 99.11%, mutants 27 of 30 and 20 of 20 |
| power, workload at tt | 2.3: at most 125 mW | 143.3 mW (estimate) | 111.4 mW (estimate) |
| standard cell power (clock, sequential, combinational) | 2.3: at most 85 mW | 79.3 mW | 77.9 mW |

The run record *Releases 1.3 and 2.3: the RTL fixes* gives the layouts, the report lines and the figures of releases
1.2 and 2.1 beside these. The release notes (*Releases*) describe every release with its weaknesses.

## Releases

| Release | Content | Commit | Run | Result |
|---------|---------|--------|-----|--------|
| 1.0 | first layout at 75 MHz | `ec1d77f` | r12 | not signed off, core clock insertion 4.000 ns at ss |
| 1.1 | designed core clock tree | `00f5d6b` | r13 | signed off |
| 1.2 | lane sample format, ECO on the layout of 1.1 | `1dd41a6` | r15 | signed off |
| 2.0 | 90 MHz grade of 1.2, laid out from synthesis | `6b30702` | r17 | signed off |
| 2.1 (first build) | 2.0 with clock gates | `c6645dd` | r19 | not signed off, one net missed slack and electrical, and the RTL comparison with 2.0 missed on the macro `clk0` pins |
| 2.1 | 2.0 with clock gates | `0adc3a3` (`5f2c6eb` for r21) | r20, r21 | signed off, releases 1.1 and 1.2 byte for byte as in r19 |
| 2.2 | testbench release: each configuration's own bench at the release bars, the L2 lane stop runs, the held half test, requests beside a dump; layout of release 2.1 | `4426a57` | r23 | signed off, the three GDS files byte for byte as in r20; release 2.0 passed the release bars in d7 |
| 1.3 | 1.2 with the four RTL fixes, laid out from synthesis at 75 MHz | `69e46ac` (layout of `6503d14`) | r33 | signed off by `make signoff`; r27 on the layout of `9d64b42` had missed the clock pin slew by 1.24 ps |
| 2.3 | 2.1 with the four RTL fixes, laid out from synthesis at 90 MHz | `69e46ac` (layout of `9d64b42`) | r33 | signed off by `make signoff` |

Releases 1.1, 1.2 and 2.1 keep their configurations and builds (`RELEASE=1.1`, `1.2`, `2.1`), and `make signoff`
signed them off up to commit `f387921`. Release 1.2's ECO scripts (`flow/lane_format/`, `make lane-format`) are no
longer part of `make signoff` or CI, and last ran in `make signoff` at commit `4426a57` (run r23).

## Closed and open

Closed are the specification, interface, reference model, full-size RTL, top-level testbench, constraints of both
modes, the flow to GDS and releases 1.2, 2.0, 2.1 and 2.2 with their own sign-off configurations. Releases 1.3 and
2.3 carry the four RTL fixes and are signed off by run r33, `make signoff` on a clean clone of commit `69e46ac` (the
run record *Releases 1.3 and 2.3: the RTL fixes*). `tb/pending` is empty.

Open (*Releases*, sections *Weaknesses of releases 1.3 and 2.3*, *Weaknesses of release 2.1* and *Weaknesses of
earlier releases*, and the run record *Releases 1.3 and 2.3: the RTL fixes*):

- Without the chip loop, the range acquisition can keep a wrong code phase at any pass length when the channel's chip
  phase lies near half a chip from the received chips (specification, *Range acquisition*). Most bench tests acquire
  so, with passes of about 1200 chips; the breaks test now takes 2400 chips, and the other tests rest on the starts
  that passed.
- A stop cannot be aimed at the cycle of a bank switch take from the pins, and `switch_wait` checks the switch rule
  at the rated lane ratio alone.
- Three mutants survive on release 2.3, answered outside the sign-off command (`make survivors`). On release 1.3 two
  survive: bit 27 of the held time tag, out of reach of a short run, and `switch_late[6]`, proved equivalent by
  `make proofs`. The case `model_loops` checks the chip loop's lock condition
  on Ka in one direction only: a Ka chip loop that runs before carrier lock passes it.
- The `held_half` test makes its late word with a lane cycle shorter than a core period, and a synchronizer in
  transition is never simulated. Only the first test of a run starts from a random state.
- Release 2.3's comparison with release 1.3 sets both macro clock pins aside, and its macro gate proof rests on a
  latch model. Its routed repair stage buffers macro pins that no limit asks for.
- The reference model in `model/` runs the chip loop without its lock condition. Only the patched model of releases
  1.3 and 2.3 follows the specification, and no case of the earlier releases reaches the difference.
- Not checked are the core tree's delay matching on extracted routes (findings T9 and T10), the CCSDS sequences C2 to
  C6 against the recommendation, and LVS of the netlist with physical cells.

## Using it

The project needs the sign-off command `signoff`, the sky130A kit in `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools that `tools/` lists with their versions and steps. Everything is built under
`build/`, and `RELEASE=1.3`, `2.1`, `2.0`, `1.2` or `1.1` selects another release.

| Command | Result |
|---------|--------|
| `make final` | release 2.3 routed to GDS in `build/fixes_90mhz/final/` (`RELEASE=1.3`: `build/fixes_75mhz/final/`) |
| `make test THREADS=8` | the CI run, as `.ci/run` calls it, which is `make function` and then `make ci` |
| `make function` | lock, design and bench checks of releases 1.1, 1.3 and 2.3, with coverage and mutants of 1.3 |
| `make ci` | release 2.3 through placement with the flow checks, early sign-off, equivalence, probes, proofs and release comparison |
| `make signoff` | releases 1.3 and 2.3 built clean to GDS and signed off with the release bars, with the project's own checks |
| `make handoff` | the hand-off views of release 2.3 in `build/fixes_90mhz/handoff/` (`RELEASE=1.3`: `build/fixes_75mhz/handoff/`) |

The flow document (*Implementation flow*, section *Running*) lists every target. The documents in `doc/` are the
specification, the interface and registers, the design review, the verification plan, the reference model, the
floorplan, the flow, the integration notes and the release notes. `runs/` holds the table of runs and a record of
each run that decided something.
