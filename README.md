# Cittern-NAV

Cittern-NAV is the dual-band Doppler, regenerative-ranging and navigation-filter block of a deep-space transponder, on
sky130hd. Two identical receive channels, Ka band and X band, each take 12-bit IF samples at 60 Msps from a forwarded
double-data-rate lane, track the carrier and the CCSDS pseudo-noise ranging code, regenerate the range chips for the
exciter and write time-tagged observation records. A shared six-state navigation filter runs on one pipelined FP32 fused
multiply-add and aids both carrier loops. The block has eight SRAM macros, a core clock of 75 MHz, two lane clocks of
60 MHz, and a functional and a scan-shift mode. Release 1.2 adds a choice of lane sample format. Release 2.1 is the
90 MHz grade of the same function (core at 90 MHz, lanes at 72 MHz) with its clock power cut, and release 2.2 ships
its layout with the reworked testbench.

<img src="doc/layout_routed.png" width="240" alt="routed layout">

Release 1.2 (75 MHz) and release 2.1/2.2 (90 MHz) are **signed off**. Run r23, `make signoff` on a clean clone of
commit `4426a57`, gave SIGNOFF PASS with the release bars for releases 1.1, 1.2 and 2.1/2.2 and passed every project
check, and its three GDS files are byte for byte those of r20. Each configuration's own bench now reaches the coverage
and mutant bars alone. The figures below come from r23, whose layouts, sign-off figures and check reports equal those
of r15 (release 1.2) and r20 (release 2.1); the commits after `4426a57` change only documents and run records. Paths
through an SRAM rest on its typical-only timing model, so their slack, the power and the IR drop are estimates.

| Target | Limit | Release 1.2, 75 MHz (r23) | Release 2.1/2.2, 90 MHz (r23) |
|--------|-------|---------------------------|-------------------------------|
| sign-off command with the release bars, both modes, ss, tt and ff | SIGNOFF PASS | SIGNOFF PASS, 30 checks (release 1.1: 29) | SIGNOFF PASS, 29 checks |
| core clock, lane clocks | 75 MHz, 60 MHz (2.1: 90 MHz, 72 MHz) | 13.333 ns, 16.666 ns | 11.111 ns, 13.888 ns |
| setup, functional, ss_100C_1v60, extracted with 5% OCV | slack not negative | +0.352 ns (tt +1.319, ff +1.295 ns) | +1.047 ns (tt +1.320, ff +1.300 ns) |
| hold, functional, extracted with 5% OCV | slack not negative | ss +0.126 ns, ff +0.164 ns, tt +0.298 ns | ss +0.159 ns, ff +0.171 ns, tt +0.303 ns |
| shift mode, setup and hold | slack not negative | ss +5.661 and +0.683 ns, ff +8.137 and +0.164 ns | ss +5.643 and +0.650 ns, ff +8.139 and +0.171 ns |
| port budgets (record stream, register port, exciter) | 5.3, 6.7, 6.0 ns at the mean clock arrival | all port paths within the sign-off slack items | all port paths within the sign-off slack items |
| port registers and clock pin slew | within the sign-off limits | all 16 clock items pass, 144.6 ps at tt | all 16 clock items pass, 134.9 ps at tt |
| core clock insertion at ss | 3.5 ns | 3.190 ns at nominal delays | 3.093 ns at nominal delays |
| core clock skew at ss | 0.6 ns | 0.360 ns nominal, 0.661 ns with the derates | 0.351 ns nominal (aim 0.40 ns met) |
| lane clock insertion at ss | 3.0 ns | 1.609 ns at worst (X) | 1.608 ns at worst (Ka) |
| lane data-minus-clock spread | 0.6 ns | 0.280 ns at worst (ss) | 0.297 ns at worst (ss), at hand-off Ka 0.276, X 0.309 ns |
| Gray pointer buses, delay and skew | 10 ns, 3 ns | 2.692 ns and 0.206 ns at worst (ss) | 2.686 ns and 0.789 ns at worst (ss) |
| NCO step and phase in one core cycle, ss, hand-off parasitics | slack not negative | Ka +1.526 and +2.056 ns, X +1.556 and +3.027 ns | Ka +1.429 and +1.885 ns, X +1.304 and +2.340 ns |
| carrier loop update after a prompt dump | at most 22 core cycles | 5 cycles, RTL assertion | 5 cycles, same RTL and assertion |
| static IR drop, fed at the met5 strap ends, each SRAM at 4 mW | 3% per rail | 0.177% at worst (estimate) | 0.134% at worst (estimate) |
| antennas, slew, capacitance, fanout | within limits | no net or pin over | no net or pin over |
| DRC, LVS | no marker | 0 markers, LVS passes with the SRAMs as black boxes | 0 markers, LVS passes with the SRAMs as black boxes |
| sustained channel rate | 59.97 Msps (2.1: 71.96) | 60.002 Msps (`format_workload`) | 72.004 Msps |
| capacity, no sample lost | 71.9 Msps (2.1: 86.28) | 72.005 Msps (`format_capacity`) | 86.397 Msps |
| synthesized cells (sign-off bar 1.5 times 76,000) | plan 38,000 | 66,931 | 72,860 |
| scan chains | core chains within two flops | 1632 to 1634 flops, every chain shifts | 1633 to 1634 flops, every chain shifts, no macro written in shift |
| outline and starting utilization | 3:2, long edge west, 46% | 2064.94 um by 3097.41 um, 45.90% | 2064.94 um by 3097.41 um, 46.22% |
| coverage and mutants, own bench alone | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 99.78% and 99.43%, mutants 29 of 30 and 19 of 20 | 99.79% and 99.11%, mutants 27 of 30 and 20 of 20 |
| power, workload at tt | 2.1: at most 125 mW | 141.4 mW (estimate) | 108.9 mW (estimate) |
| standard cell power (clock, sequential, combinational) | 2.1: at most 85 mW | 77.4 mW | 75.5 mW |

The release notes (*Releases*) describe each release with its weaknesses, and give the figures of release 2.0 (r17),
the lane windows of release 2.1 and the sizes at RTL freeze. The run record *Whole sign-off runs* has the report lines
of every release run.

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

## Closed and open

Closed are the specification, interface, reference model, full-size RTL, top-level testbench, constraints of both
modes, the flow to GDS and releases 1.2, 2.0, 2.1 and 2.2 with their own sign-off configurations. Release 2.2 gives
each configuration its own bench at the release bars, adds bench runs for finding L2, the held half flag and requests
beside a dump, and rests on one `make signoff` (r23; the run record *Release 2.2: the testbench release*). CI
(`.ci/run` on a clean clone) passed in 16 minutes on commit `0adc3a3`, and `tb/pending` is empty.

Open (*Releases*, sections *Weaknesses of release 2.1* and *Weaknesses of earlier releases*):

- Release 2.1's comparison with release 2.0 sets both macro clock pins aside, and its macro gate proof rests on a latch
  model.
- Three mutants survive on release 2.1 and two on releases 1.1, 1.2 and 2.0, answered outside the sign-off command.
  Bit 27 of the held time tag is out of reach of a short run, so its mutant survives every count.
- The `held_half` test makes its late word with a lane cycle shorter than a core period, and a synchronizer in
  transition is never simulated. Only the first test of a run starts from a random state.
- The routed repair stage of release 2.1 buffers about 50 macro pins that no limit asks for, and its lane buffers
  were chosen on run n4's layout. The power of the measures w1 to w4 comes from layouts partly on another outline.
- The grade's core clock skew is 0.764 ns with the 5% derates, its two tree bounds come from trials, and it has 1.84
  times the planned cells and 164.9 mW.
- Release 1.2 costs setup on the ECO's `CONTROL` read-back chain, and its hand-off figures come from the router.
- Not checked are the core tree's delay matching on extracted routes (findings T9 and T10), the CCSDS sequences C2 to
  C6 against the recommendation, and LVS of the netlist with physical cells.

## Using it

The project needs the sign-off command `signoff`, the sky130A kit in `$PDK_ROOT`, and the synthesis, layout,
simulation and equivalence tools that `tools/` lists with their versions and steps. Everything is built under
`build/`, and `RELEASE=2.0`, `1.2` or `1.1` selects an earlier release.

| Command | Result |
|---------|--------|
| `make final` | release 2.1 routed to GDS in `build/grade_low_power/final/` |
| `make test THREADS=8` | the CI run, as `.ci/run` calls it, which is `make function` and then `make ci` |
| `make function` | lock, design and bench checks of the four sign-off configurations, coverage of 1.1, mutants of 1.1 and 1.2 |
| `make ci` | release 2.1 through placement with the flow checks, early sign-off, equivalence, probes, proofs and release comparison |
| `make signoff` | releases 1.1, 1.2 and 2.1 built clean to GDS and signed off, with the project's own checks |
| `make handoff` | the hand-off views of release 2.1 in `build/grade_low_power/handoff/` |

The flow document (*Implementation flow*, section *Running*) lists every target. The documents in `doc/` are the
specification, the interface and registers, the design review, the verification plan, the reference model, the
floorplan, the flow, the integration notes and the release notes. `runs/` holds the table of runs and a record of
each run that decided something.
