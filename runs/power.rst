Power of the 90 MHz grade
=========================

Every figure here is the sign-off command's power at tt on the grade's workload run
(``format_workload`` at 11.111 ns core and 13.888 ns lanes), with the design file and run lists of
release 2.0, grouped by ``make power-breakdown`` (``scripts/power_breakdown.py``) from the run's
power figures, its per-instance file and the final netlist. The SRAM energies come from the kit's
typical-only Liberty model, and the limits add a fixed 4 mW for each macro, so ``power_mw`` and
every macro figure are estimates. The standard cell power is the sum of the clock, sequential and
combinational figures.

Runs
----

===== ==================================================================== ========================
Run   Layout                                                               Sign-off checks
===== ==================================================================== ========================
w0    release 2.0, ``RELEASE=2.0`` from a clean clone of ``cabedf3``       whole, SIGNOFF PASS
w1    release 2.1 sources with the first part of the patch (port 1 clocks  ``power``
      tied low), the grade's tree
w2    w1 and the second part (a gate on each macro's port 0 clock)         ``power``
w3    w2 and the third part (gates on the register groups), the grade's    ``power``
      tree
w4    w3 with the core tree's taps grouped by place                        ``slack``, ``clocks``,
                                                                           ``electrical``, ``power``
r19   release 2.1 as released: gated clusters of 0.025 pF, no regrouping,  whole
      release 2.0's outline, ``buf_1`` on the X lane data pins
r21   release 2.1 as signed off: r19's settings with the target density    whole
      of 0.34, the lane roots beside their muxes, ``buf_2`` on both lanes'
      data pins and the routed repair stage (on r20's build)
===== ==================================================================== ========================

Runs w1 to w3 were built at THREADS=4 from commit ``67ddd0b`` with ``LOW_POWER_PATCHES`` naming
the parts of the patch that they take, each in a build folder of its own, and w4 at THREADS=8 from
commit ``9521b09``. The netlists of w3 and w4 are 0.3% larger than release 2.0's, and the
floorplan's search gave them a die of 2074.14 um by 3111.21 um, which release 2.1 no longer uses
(``low_power_layout.rst``). The outlines of w1 and w2 were not kept with their reports. The release
run gives the power on release 2.0's outline. w0 reproduces run r17: SIGNOFF PASS with 29 checks, ``power_mw`` 164.905,
setup +0.69118 ns and hold +0.10295 ns, as in r17.

By class
--------

============================= ======= ======= ======= ======= ======= ======= =======
Figure, mW                    w0      w1      w2      w3      w4      r19     r21
============================= ======= ======= ======= ======= ======= ======= =======
``clock_power_mw``            33.558  32.80   32.95   29.76   30.319  30.894  30.381
``sequential_power_mw``       47.705  47.65   47.74   31.51   31.517  31.495  31.491
``combinational_power_mw``    13.257  12.79   13.35   13.73   13.882  14.003  13.583
standard cells                94.520  93.24   94.04   74.99   75.718  76.391  75.456
``macro_power_mw`` (estimate) 70.385  51.26   33.49   33.48   33.485  33.485  33.485
``power_mw`` (estimate)       164.905 144.50  127.52  108.48  109.202 109.877 108.940
============================= ======= ======= ======= ======= ======= ======= =======

The goals of release 2.1 are at most 125 mW on ``power_mw`` and at most 85 mW on the standard
cells. Run w3 meets both, and the release run r19 keeps them on release 2.0's outline, with 109.877 mW
and 76.391 mW, 33.4% and 19.2% below run w0. The signed-off layout of r20 and r21 takes 108.940 mW and
75.456 mW, 33.9% and 20.2% below w0.

By unit
-------

The rows that change, from the by-unit table of each run (total power in mW; macro power without
the fixed 4 mW):

========================================== ======= ======= ======= ======= ======= =======
Unit or row                                w0      w1      w2      w3      w4      r19
========================================== ======= ======= ======= ======= ======= =======
``u_ka_records`` (three macros)            16.184  8.727   1.308   0.901   0.901   0.901
``u_x_records`` (three macros)             16.184  8.727   1.308   0.901   0.901   0.901
``u_filter.history_memory``                5.110   2.625   0.151   0.157   0.156   0.152
``u_filter.state_memory``                  3.625   1.905   1.447   1.460   1.461   1.453
``u_ka.u_observables``                     7.224   7.225   7.236   2.315   2.314   2.313
``u_x.u_observables``                      5.163   5.162   5.164   1.237   1.237   1.238
``u_ka`` own logic                         3.403   3.403   3.396   0.360   0.361   0.361
``u_x`` own logic                          3.400   3.402   3.403   0.363   0.363   0.364
``u_filter`` own logic                     2.337   2.338   2.338   1.923   1.923   1.923
core tree, leaves                          18.089  18.383  18.553  11.230  11.233  10.678
core tree, taps                            5.186   5.195   5.169   6.270   6.163   7.314
core tree, trunk                           5.673   4.401   4.426   5.655   6.310   5.154
========================================== ======= ======= ======= ======= ======= =======

The other units stay within 0.1 mW of w0. The range correlators (4.9 mW each), the FMA (2.3 mW),
the carrier correlators (2.0 mW each) and the timing repair buffers (5.6 mW) are the largest of
them.

By clock gate, before
---------------------

In w0, 9,120 registers and the 16 macro clock pins are on the ungated core clock. Their registers
take 39.600 mW and the 562 leaves that drive them 18.089 mW. The three gates of release 2.0:

============================================= ========= ========== =========== ==========
Gate                                          Registers Registers, Leaves, mW  Open, share
                                                        mW                     of cycles
============================================= ========= ========== =========== ==========
``u_filter.datapath_gate``                    1,087     3.356      1.639       0.848
``u_ka.u_range_correlators.u_bank_gate``      1,428     1.634      0.940       0.239
``u_x.u_range_correlators.u_bank_gate``       1,428     1.641      0.937       0.239
============================================= ========= ========== =========== ==========

The datapath gate's 139 copies pulse in 0.848 of the core cycles, each exactly as often as its
enable is high, and the bank gates' copies in 0.239, so the copies of a gate carry their own
activity in the sign-off power. Of the 9,582 ungated registers, 8,644 (35.986 mW) change in fewer
than 10% of their clock edges. The largest groups were the observables (1,698 and 1,212 registers,
changing in 0.1% of edges), each channel's configuration (799 registers, 0.3%), the carrier loops
(333 each, which load every cycle and were left ungated), the record buffers' window records (96
each) and the filter's update results. These groups, whose load conditions already exist in the
RTL, are the ones that release 2.1 gates.

Measures
--------

Port 1 clock (w1). Tying ``clk1`` low takes 19.13 mW off the macros, half of their Liberty power,
as planned.

Port 0 clock (w2). With a gate on each ``clk0`` the record macros see a clock edge in 0.5% of the
cycles, the history macro in 0.2% and the state macro in 73.6% (the filter update reads and writes
it). Another 17.77 mW comes off the macros. The eight gates cost 0.02 mW.

Register groups (w3). Nine gates move 3,836 registers off the free clock: each channel's
configuration (720 registers, open in 0.1% of cycles), the observables' prediction (616 and 484,
0.3%) and results (550 and 454, 1.3%), each record window (96, 0.1%) and the filter's update
results (100, 0.1%). The ungated core registers fall to 5,290 (23.319 mW) and their leaves to 357
(11.230 mW). The registers behind the new gates take 0.08 mW and their 677 gate copies 1.71 mW.
The standard cell power falls by 19.05 mW, but the taps and trunk rise by 2.33 mW, because the gate
copies load the taps more than buffered leaves do.

Clock tree wire (w4). Grouping the taps by place brought the core skew at placement from 0.710 ns
(w3) to 0.492 ns nominal, with the insertion at 3.203 ns, but took 0.73 mW more: the trunk rose by
0.655 mW where fewer leaves sit under some taps. The wire of the tap nets was not cut enough to
show in the power.

Release run
-----------

In r19 the core tree is the grade's with gated clusters of 0.025 pF. Against w3 the leaves take
0.55 mW less and the taps 1.04 mW more, with 1,675 gate copies in place of 1,159, and the trunk
0.50 mW less on release 2.0's smaller outline. The standard cells take 76.391 mW, 18.13 mW below
w0, of which the register groups give 16.2 mW in the registers and 7.4 mW in the leaves, less the
gate copies and the heavier taps. 5,290 registers stay on the free core clock (23.303 mW, with 352
leaves at 10.678 mW). Registers of the per-sample pipeline, which a sample reaches in about 80% of
the cycles, and groups that load in every cycle, such as the carrier loops' stages, were left on
it.

