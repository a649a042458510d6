90 MHz grade: synthesis by path class
=====================================

The grade synthesizes release 1.2's patched RTL with the same script and settings as the
releases (slow library, registers kept by name and polarity, scan twins only), against its own
functional constraints at 11.111 ns (``make RELEASE=2.0 synth``, run s4). Nothing in the RTL was
changed. The count by unit comes from ``make RELEASE=2.0 synth-units``, and the release 1.2 row from
the same run on the patched sources at 13.333 ns.

Size
----

The flat netlist has 69,974 standard cells and the eight macros, 2,898,402 um2 of cell and macro
area. Release 1.2 synthesized 66,931 cells (2,887,230 um2), the plan is 38,000, and the sign-off
bar is 114,000 (1.5 times the ``cells`` setting of 76,000). The grade is 4.5% larger than
release 1.2 and 1.84 times the plan.

====================================== ============ ============ ============ ============
Unit (run that keeps the units apart)  Ka, 1.2      Ka, grade    X, 1.2       X, grade
====================================== ============ ============ ============ ============
``range_correlators``                  7,984        9,220        8,188        9,160
``observables``                        8,933        9,060        6,269        6,380
``carrier_loop``                       1,794        1,832        1,792        1,763
``chip_loop``                          1,643        1,727        1,658        1,716
``carrier_correlators``                1,432        1,545        1,470        1,532
``carrier_mixer``                      982          1,007        989          1,004
``carrier_nco``                        880          958          893          945
``range_code``                         637          684          678          692
``channel``, its own logic             3,116        3,127        3,056        3,109
channel in all                         27,401       29,160       24,993       26,301
``record_buffer``                      916          924          908          932
``sample_fifo``                        823          789          814          818
``lane_capture``                       15           15           15           15
====================================== ============ ============ ============ ============

================================================ ============ ============
Shared unit                                      Release 1.2  Grade
================================================ ============ ============
``nav_filter``, in all                           8,759        9,164
of which ``fp32_fma``                            4,892        5,031
of which the sequencer                           661          674
``register_port``                                491          481
``record_stream``                                350          356
top level, reset synchronizers and clock muxes   315          340
all units, with the macros                       65,800       69,295
================================================ ============ ============

Of the 3,495 cells that the units run adds, 2,208 are in the range correlators, whose 84 sums are
now built for the faster clock. The NCOs grow by 130 cells and the carrier correlators by 175.

Path classes
------------

``make RELEASE=2.0 path-classes`` reports the worst setup of each class in both channels, first on
the synthesized netlist with ideal clocks and no wires, then on the placed design with the
placer's wire estimate, scan flops, clock gates, the 5% derates and the 0.4 ns uncertainty in. The
first column times release 1.2's synthesized netlist against the grade's constraints with the same
script, so it shows what the 75 MHz netlist would give at 90 MHz before any layout. Slack is in ns
at ss, and the cells are those on the worst path, its launching flop included.

==================== ======================= ======================= =======================
Class                Release 1.2 netlist     Grade netlist           Grade, placed (p10)
==================== ======================= ======================= =======================
register read-back   +3.451, +4.156 (18)     +4.286, +3.847 (16)     +1.156, +0.814
NCO frequency        +0.883, +0.636 (39)     +2.893, +2.696 (30)     +0.892, +0.877
NCO cycle count      +1.158, +1.007 (35)     +2.809, +2.739 (23)     +1.160, +0.991
NCO phase            +2.481, +1.856 (18)     +2.322, +2.952 (28)     +1.149, +1.586
correlator sums      -1.124, -1.065 (19)     +0.801, +0.732 (19)     +0.134, +0.149
observables          +0.753, +0.588 (29)     +2.311, +2.060 (26)     +0.628, +0.641
carrier loop         +0.612, +0.288 (37)     +2.120, +2.163 (31)     +0.716, +0.626
chip loop            +0.261, +0.514 (28)     +1.354, +1.418 (20)     +0.504, +0.476
filter and FMA       -0.047 (21)             +1.361 (19)             +0.372
SRAM read data       +4.106                  +4.106                  +1.526
register port out    +3.201                  +3.201                  +1.410
exciter out          +3.901                  +3.901                  +1.151
lane capture         +0.760                  +0.760                  +0.413
==================== ======================= ======================= =======================

Pairs of figures are Ka, X, and the cell count in parentheses is that of the worse channel. The
placed worst path of the core clock is a Ka correlator sum, +0.134 ns, 1.2% of the period::

    u_ka.u_range_correlators.borrows[9]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    ... 11 sky130_fd_sc_hd__fa_1 and fa_2 in a chain ...
    u_ka.u_range_correlators.highs[9][14]$_DFF_P_/D     10.095 arrival, 10.229 required
                                                        0.134 slack (MET)

Every class meets its period at placement in both channels, so no class needed a second attempt
and no RTL change was made. The classes named in the plan come out as follows.

- Register read-back. Synthesis builds the channel's read data as a mux tree of 16 cells into
  ``cfg_rdata``, which the RTL already registers in the channel. The ten-gate chain of release 1.2
  came from the ECO's patch of the read-back bits, not from synthesis.
- Accumulators. The correlator sums of release 1.2's netlist miss 90 MHz by 1.12 ns before any
  wire. The grade's synthesis builds them 1.9 ns faster with the same depth of cells, and the Ka
  sum is still the worst placed path. The 64-bit range-rate accumulator of ``observables`` is at
  +0.628 ns placed (``range_rate[56]``).
- Carrier NCO. The frequency and cycle-count adders lose 9 and 12 cells of depth against release
  1.2's and gain 2.0 ns and 1.7 ns before wires. The phase path keeps its one-cycle loop and is
  +1.149 ns on Ka placed. The NCO's ``advance`` enable needed no branch of its own, since the
  frequency and phase paths that it reaches meet by 0.88 ns or more.
- SRAM read data and ports keep the half-period and port arithmetic of the plan, with more than
  1.1 ns to spare at placement on ideal clocks. Their figures with the clock tree are in the
  layout record.

The synthesis report itself rates the netlists lower: -2.944 ns on ``range_fixed[64]`` of the X
observables for the grade, and -3.197 ns for release 1.2 against its own 13.333 ns. Release 1.2's
netlist reached +0.352 ns after layout from that report, so the placed figures above are the ones
the layout is judged by.

Outline
-------

The floorplan derives the die again from the grade's synthesized area at 46% starting
utilization, 3:2 with the long edge west, with the macro arrangement, pin order and sides of
release 1.2. The record column sets the core height in steps of the 6.9 um SRAM grid, and the
11,240 um2 of added cell area leaves the same step the nearest to 46%: the die is again 2064.94 um
by 3097.41 um (6,395,966 um2), at 46.08% starting utilization against 45.90% for release 1.2. The
grade's configuration holds ``die_area_um2`` to it.
