Whole sign-off runs
===================

Run r10
-------

Run r10 is the first whole ``signoff run`` on the current RTL of its time (commit ``dd2e39d``), on
the layout of ``make final`` from a clean build. It took 29.5 minutes at ``-j 8``. Its verdict was
``SIGNOFF FAIL``: 24 checks passed, including drc, lvs, ir, routing, slack, equiv, rtl and
gatesim, and four failed only because their pending rows had nothing left to hold (crossings,
electrical, sdc, record).

::

    OPEN  antenna      0 of 1 items passed
            fail nets: 8 nets break an antenna rule: net21263 on met4 at u_filter.history_memory.macro/din0[14]
            (ratio 3529.60, at most 3486.68), ... net35250 ... u_x_records.u_word2.macro/addr1[1] (ratio 11446.93,
            at most 2773.88) ...
    OPEN  clocks       11 of 16 items passed
            fail slew/func/tt_025C_1v80: 160.62 ps (at most 150), u_ka_records.u_word2.read_data[31]$_DFFE_PP_/CLK;
            8 of 13505 pins over
            fail port_skew/shift/ss_100C_1v60/scan_clk: 3.546 ns (at most 1.2),
            u_x_reset_sync.second_stage$_DFF_PP0_/CLK at 1.737, mean 5.283; 4 of 93 port registers over
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.43627 hold_slack_ns=0.17385 power_mw=133.97 ir_drop_pct=0.177 drc_violations=0

The project's own measurement of the same layout (``make targets``) missed three targets: core
clock insertion 3.98 ns (with derates), core clock skew 0.654 ns (with derates) and the X lane
spread of d - L, 0.718 ns at ss.

Diagnosis and fixes
~~~~~~~~~~~~~~~~~~~

Four of the antenna nets tie the address and select pins of port 1 of the two macros at the
ends of the record column. Those pins face the die edge, with no row between macro and core
edge, so their tie cells stood about 430 um away across the macro, and a long met4 wire led back.
The column now leaves at least 24 um of rows at both ends (``end_gap_least``). The other four
nets were 1% to 6% over on met4. The router's own antenna check passes them with a margin of 30%,
and a margin of 50% or 90% still left six or seven such nets, while 90% added diodes that broke
the slew limit. The margin stays at 30%, and these nets remain open.

The lane spread came from the synchronous clear of the capture flops by the lane reset. Timing
repair built the AND gate in front of each flop differently, and hold repair added a 1.2 ns delay
cell in front of three of the Ka pins. The capture flops now take the pins on every edge (the lane
reset already blocks the write, so no port sees a difference), the lane data nets are kept from
repair, and the twelve paths of a lane run through one input buffer each.

The clock pin slew at tt asked for a lower slew aim at the leaves (0.22 ns at ss), and the upper
nets of the tree then needed a bound on the wire between cells (500 um) to stay inside the 0.5 ns
slew limit. In shift mode the lane registers saw the scan clock 3.5 ns before the mean of the core
registers. A chain of delay cells now feeds the scan input of each lane mux (two on the Ka side,
four on the X side, sized from trial layouts). The core clock insertion is described in
``clock_insertion.rst``. Two of the synchronizer nets between first and second stage, kept from
repair, had been routed 830 um long in trial layouts, so each second stage is now moved beside its
first stage before detailed placement.

Run r11
-------

Run r11 is the whole sign-off run on the layout of commit ``54c04ec``, the RTL freeze, built by
``make final`` from a clean build with the fixes above. It took 27 minutes at ``-j 10`` and was
made with ``--record``, which wrote ``runs/signoff.csv``. Its verdict was ``SIGNOFF FAIL`` only
because four pending rows had nothing left to hold (crossings, clocks, sdc, record). They were
removed afterwards, which leaves the run open on antenna and electrical.

::

    OPEN  antenna      0 of 1 items passed
            fail nets: 8 nets break an antenna rule: _052126_ on met4 at u_ka.cfg_rdata[13]$_DFF_PP0_/D
            (ratio 3226.17, at most 3203.96), net19006 on met4 at u_filter.history_memory.macro/din0[8]
            (ratio 3766.13, at most 3610.04), ...
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 6 pins over; worst u_ka_fifo.storage[1][5]$_DFFE_PP_/SCE 0.6201 ns
            (at most 0.5)
    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=66709 power_mw=136.35 setup_slack_ns=0.75043 hold_slack_ns=0.024426

======================================== ============== ==============
Figure                                   r10            r11
======================================== ============== ==============
setup slack, functional, ss              +0.436 ns      +0.750 ns
hold slack, functional, ff               +0.174 ns      +0.168 ns
least hold slack, any corner             +0.174 ns      +0.024 ns (ss)
clock pin slew at tt                     160.6 ps       147.3 ps
shift port skew at ss                    3.546 ns       within 1.2 ns
antenna nets over                        8              8, none a tie net
pins over the slew limit                 0              6
IR drop, worst rail                      0.177%         0.180%
power                                    134.0 mW       136.3 mW
DRC markers, LVS                         0, pass        0, pass
lane spread, ss (own)                    0.718 ns       0.293 ns
core clock insertion, ss (own)           3.98 ns        4.636 ns
global route overflow                    1 track        212 tracks
======================================== ============== ==============

The six slew misses lie on nets that repair buffered on the global routes and that the detailed
router then took round the crowded Ka lane corner (one of 4 pins is 661 um long). The repairs
after detailed routing run on the extracted parasitics but see those nets within their 10%
margin, so the next step is a repair round after the last detailed route. The eight antenna nets
are 1% to 4% over, and none is a tie net any more. The global route overflow was put down to the end
gaps here, which narrow the back gaps of the record column by 28 um each. The congestion report
of r11 does not bear that out: all of its overflow lies in the Ka lane corner, whose placement
region had filled to 67% (``congestion.rst``). Not checked in this run: a
repair round after the last route and a diode ECO driven by the sign-off antenna report.

Run r12, the release run
------------------------

Run r12 is ``make signoff`` on a clean clone of commit ``ec1d77f``: a clean build to GDS, the
whole sign-off command with ``--record``, the project's own checks and the hand-off views. It
took 32 minutes 47 seconds at ``THREADS=8``. Its layout has the floorplan of run g4, the antenna
views and rounds and the slew repair after the last route of run e3, and the clock tree of trial
t10. The sign-off command passed. The lock check does not apply in a clone outside the project's
own folder, and passes in the project (``signoff lock``).

.. code-block:: text

    PASS  bench        18 of 18 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS cittern_nav: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks passed (four-state reset, scan shift through all ten chains, probe runs,
the acceleration step proof, the judges' bad cases, the hand-off views read back) except
``make targets``, which missed the core clock insertion alone:

.. code-block:: text

    core_clock_skew        0.221 ns   at most 0.6 ns         core_clk rising edge at slow   PASS
    core_clock_insertion   4.000 ns   at most 3.5 ns         core_clk rising edge at slow   MISS
    lane_clock_insertion   1.521 ns   at most 3.0 ns         ka_lane_clk fall edge at slow  PASS
    lane_spread            0.179 ns   at most 0.6 ns         x lane at slow                 PASS
    gray_bus_delay         3.212 ns   at most 10.0 ns        u_ka_fifo.write_gray at slow   PASS
    gray_bus_skew          0.563 ns   at most 3.0 ns         u_ka_fifo.read_gray at slow    PASS

The global route ended without overflow (total congestion 0 on met1 to met4 after five extra
passes), and the repair on the global routes left none.

======================================== ============== ==============
Figure                                   r11            r12
======================================== ============== ==============
setup slack, functional, ss              +0.750 ns      +1.162 ns
hold slack, functional, ff               +0.168 ns      +0.169 ns
least hold slack, any corner             +0.024 ns (ss) +0.169 ns (ff)
setup and hold, shift, ss                +5.546, +0.700 +4.936, +0.718 ns
clock pin slew at tt                     147.3 ps       132.6 ps
antenna nets over                        8              0
pins over the slew limit                 6              0
IR drop, worst rail                      0.180%         0.174%
power                                    136.3 mW       135.3 mW
DRC markers, LVS                         0, pass        0, pass
lane spread, ss (own)                    0.293 ns       0.179 ns
core clock insertion, ss (own)           4.636 ns       4.000 ns
core clock skew, ss (own)                0.411 ns       0.221 ns
global route overflow                    212 tracks     0
======================================== ============== ==============

Not checked in this run: the lock check (run in the project instead), a shift-mode timing view,
and LVS of the netlist with physical cells against the GDS.

Run r13, the release run of 1.1
-------------------------------

Run r13 is ``make signoff`` on a clean clone of commit ``00f5d6b``. Its layout is that of r12 but
for the core clock tree, which the flow now builds by its own script (trial t18 in
``clock_insertion.rst``), and the lane scan clock delay cells, which the flow derives from the
trees (one on the Ka mux, two on the X mux, against two and four set by hand in r12). It took 46
minutes 46 seconds at ``THREADS=8`` on this machine, with 15.7 GB at most. The sign-off command
passed, and every project check passed, ``make targets`` and ``make handoff-check`` among them.

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS cittern_nav: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    core_clock_skew        0.361 ns   at most 0.6 ns         core_clk rising edge at slow   PASS
    core_clock_insertion   3.188 ns   at most 3.5 ns         core_clk rising edge at slow   PASS
    lane_clock_insertion   1.609 ns   at most 3.0 ns         x_lane_clk fall edge at slow   PASS
    lane_spread            0.280 ns   at most 0.6 ns         x lane at slow                 PASS
    gray_bus_delay         2.692 ns   at most 10.0 ns        u_x_fifo.write_gray at slow    PASS
    gray_bus_skew          0.206 ns   at most 3.0 ns         u_x_fifo.write_gray at slow    PASS
    targets: all 8 met

The equivalence check proved the 474 copies of the three clock gates as enables. The global route
left three tracks of overflow, one at each of three macro corners, and the detailed router
finished without a violation. Setup lost 0.19 ns against r12, because the tree builder of r12
spent skew on the long carry paths of the range correlators and the designed tree does not.

======================================== ============== ==============
Figure                                   r12            r13
======================================== ============== ==============
setup slack, functional, ss              +1.162 ns      +0.975 ns
hold slack, functional, ff               +0.169 ns      +0.164 ns
least hold slack, any corner             +0.169 ns (ff) +0.125 ns (ss)
setup and hold, shift, ss                +4.936, +0.718 +5.700, +0.683 ns
clock pin slew at tt                     132.6 ps       142.1 ps
IR drop, worst rail                      0.174%         0.177%
power                                    135.3 mW       141.1 mW
DRC markers, LVS                         0, pass        0, pass
core clock insertion, ss (own)           4.000 ns       3.188 ns
core clock skew, ss (own, nominal)       0.221 ns       0.361 ns
core clock skew, ss (own, derated)       0.610 ns       0.662 ns
lane spread, ss (own)                    0.179 ns       0.280 ns
global route overflow                    0              3 tracks
design area (flow)                       3,226,125 um2  3,238,776 um2
======================================== ============== ==============

Not checked in this run: the lock check (run in the project instead) and LVS of the netlist with
physical cells against the GDS.

Runs r14 and r15, the release run of 1.2
----------------------------------------

Run r14 was ``make signoff`` on a clean clone of commit ``a7494c7``, the first with the ECO of release
1.2. It ran the two sign-off configurations side by side. Release 1.1's passed all 29 checks, and
the sign-off run of release 1.2 was killed for want of memory after 15 of its checks had passed:

.. code-block:: text

   [25125.377057] Out of memory: Killed process 2361 (python3) total-vm:19949680kB, anon-rss:14803872kB

Its project checks passed on both layouts. ``make signoff`` now runs the two configurations one
after the other (commit ``1dd41a6``).

Run r15 is ``make signoff`` on a clean clone of commit ``1dd41a6``. Both configurations passed:

.. code-block:: text

   SIGNOFF PASS cittern_nav: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cittern_nav_lane_format: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 110 changes
           note: clock_tree: frozen.except allows 20 changes
   PASS  goals        7 of 7 items passed
   figures: cells_added=514 cells_removed=110 cells_resized=0 cells_moved=0 nets_rerouted=1139

Release 1.1's layout and figures are those of r13 to the last digit. On release 1.2's layout the
worst functional setup path is the new read-back of ``cfg_rdata[5]`` (``runs/lane_format_eco.rst``).

======================================== ============== ==============
Figure                                   r13 (1.1)      r15 (1.2)
======================================== ============== ==============
setup slack, functional, ss              +0.975 ns      +0.352 ns
hold slack, functional, ff               +0.164 ns      +0.164 ns
least hold slack, any corner             +0.125 ns (ss) +0.126 ns (ss)
setup and hold, shift, ss                +5.700, +0.683 +5.661, +0.683 ns
clock pin slew at tt                     142.1 ps       144.6 ps
IR drop, worst rail                      0.177%         0.177%
power                                    141.1 mW       141.4 mW
DRC markers, LVS                         0, pass        0, pass
core clock insertion, ss (own)           3.188 ns       3.190 ns
core clock skew, ss (own, nominal)       0.361 ns       0.360 ns
core clock skew, ss (own, derated)       0.662 ns       0.661 ns
lane spread, ss (own)                    0.280 ns       0.280 ns
cells (synthesized netlist)              66,709         66,931
design area (flow)                       3,238,776 um2  3,242,261 um2
======================================== ============== ==============

Not checked in this run: LVS of the netlist with physical cells against the GDS, and a gate-level
run of the unchanged release 1.1 bench on release 1.2's netlist.


Runs r16 and r17, the release runs of 2.0
-----------------------------------------

Run r16 was ``make signoff`` on a clean clone of commit ``96180c7``, the first with the 90 MHz grade.
It rebuilt release 1.1's layout and release 1.2's ECO byte for byte as in r15, built the grade's
layout byte for byte as the trial v4, and passed the configurations of releases 1.1 and 1.2:

.. code-block:: text

   SIGNOFF PASS cittern_nav: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cittern_nav_lane_format: 30 passed; not applicable: rebuilt, levels, faults, record

The grade's sign-off run then stopped when the disk filled, which the trial builds kept in the build
cache had nearly done, and ``make signoff`` ended with it:

.. code-block:: text

   ERROR drc          0 of 1 items passed, 39 s
           error run: openroad exited with 1: no output; see .../cittern_nav_90mhz/decks/database.log

No figure of the grade's configuration and none of the project's checks came from r16. The trial
builds were removed, and run r17 is ``make signoff`` again, on a clean clone of commit ``6b30702``,
whose build inputs are those of ``96180c7``.

Run r17 is ``make signoff`` on a clean clone of commit ``6b30702``. It took 2 hours 23 minutes at
``THREADS=8`` with 31.9 GB in use at most. Releases 1.1 and 1.2 came out byte for byte as in r15,
and the grade's layout byte for byte as v4. All three configurations passed:

.. code-block:: text

   SIGNOFF PASS cittern_nav: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cittern_nav_lane_format: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cittern_nav_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff exit 0 after 8600 s

Every project check passed on the three layouts, and the grade's hand-off views were read back
with 0 faults.

======================================== ============== ==============
Figure                                   r15 (1.2)      r17 (2.0)
======================================== ============== ==============
core clock period                        13.333 ns      11.111 ns
setup slack, functional, ss              +0.352 ns      +0.691 ns
hold slack, functional, ss and ff        +0.126, +0.164 +0.103, +0.172 ns
setup and hold, shift, ss                +5.661, +0.683 +5.863, +0.669 ns
clock pin slew at tt                     144.6 ps       137.0 ps
IR drop, worst rail                      0.177%         0.202%
power                                    141.4 mW       164.9 mW
DRC markers, LVS                         0, pass        0, pass
core clock insertion, ss (own)           3.190 ns       3.253 ns
core clock skew, ss (own, nominal)       0.360 ns       0.462 ns
core clock skew, ss (own, derated)       0.661 ns       0.764 ns
lane spread, ss (own)                    0.280 ns       0.284 ns
bench_channel_msps, bench_capacity_msps  60.0, 72.0     72.004, 86.397
cells (synthesized netlist)              66,931         69,974
======================================== ============== ==============

Not checked in this run: LVS of the netlist with physical cells against the GDS, and a gate-level
run of the release 1.1 bench on the grade's netlist.


Runs r18 and r19, the release runs of 2.1
-----------------------------------------

Run r18 was ``make signoff`` on a clean clone of commit ``bdae1e5``. It was stopped by hand at
release 2.1's tree stage, where the X lane's capture flops showed -0.019 ns of hold at ss, and the
X lane data pins got their own buffer (``low_power_layout.rst``).

Run r19 is ``make signoff`` on a clean clone of commit ``c6645dd``. It took 2 hours 29 minutes at
``THREADS=8``, with 18.2 GB in use at most, and ended with exit status 2, because release 2.1's
configuration failed:

.. code-block:: text

   SIGNOFF PASS cittern_nav: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cittern_nav_lane_format: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF FAIL cittern_nav_90mhz_low_power (not signed off): 26 passed; failed: slack, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record

The lock does not apply in a clone outside the project's folder, and ``signoff lock`` passes in
the project. Releases 1.1 and 1.2 gave the figures of r15 and r17 to the last digit (setup
+0.975 and +0.352 ns, hold +0.125 and +0.126 ns, power 141.09 and 141.43 mW); their layouts were
not compared byte for byte. Release 2.1's two misses come from one net after the last slew repair
(``low_power_layout.rst``) and stand in ``tb/pending``. Every project check passed on the three
layouts, the macro shift probe passed on release 2.1 and refused release 1.1, and release 2.1's
hand-off views were read back with 0 faults.

======================================== ============== ==============
Figure                                   r17 (2.0)      r19 (2.1)
======================================== ============== ==============
setup slack, functional, ss              +0.691 ns      -0.159 ns
setup slack, functional, tt and ff       +1.317, +1.297 +1.255, +1.258 ns
hold slack, functional, ss and ff        +0.103, +0.172 +0.144, +0.167 ns
setup and hold, shift, ss                +5.863, +0.669 +5.803, +0.553 ns
clock pin slew at tt                     137.0 ps       127.9 ps
IR drop, worst rail                      0.202%         0.135%
power (estimate)                         164.9 mW       109.9 mW
standard cell power                      94.5 mW        76.4 mW
DRC markers, LVS                         0, pass        0, pass
core clock insertion, ss (own)           3.253 ns       3.342 ns
core clock skew, ss (own, nominal)       0.462 ns       0.516 ns
lane spread, ss (own)                    0.284 ns       0.374 ns
cells (synthesized netlist)              69,974         72,860
mutants, all and control                 96.7%, 95.0%   90.0%, 100%
======================================== ============== ==============

Not checked in this run: the comparison of the RTL of releases 2.0 and 2.1 (runs q1 to q3, apart
from it), LVS of the netlist with physical cells, and a byte comparison of releases 1.1 and 1.2
with r17's layouts.

Runs r20 and r21, the release run of 2.1
----------------------------------------

Run r20 is ``make signoff`` on a clean clone of commit ``0adc3a3`` with ``build/`` empty, at
``THREADS=8``. It took 2 hours 47 minutes and ended with exit status 2:

.. code-block:: text

   SIGNOFF PASS cittern_nav: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cittern_nav_lane_format: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF FAIL cittern_nav_90mhz_low_power (not signed off): 26 passed; failed: slack, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record

Release 2.1's two failed checks failed on ``tb/pending`` alone, whose rows of r19's misses were
still in that commit. Every item under them passed:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row cittern_nav_90mhz_low_power:electrical:*: remove the row
   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row
         cittern_nav_90mhz_low_power:slack:setup/func/ss_100C_1v60: remove the row

Every project check of r20 passed on the three layouts: the repair check of each last repair stage
(0 of 24 items over on each), the floorplan and scan checks, the scan shift simulation through
every chain, the four-state reset check, all eight targets and the per-lane report of each release,
the path classes, the macro shift probe on release 2.1 (and its refusal of release 1.1), the hand-off
views of release 2.1 read back with 0 faults, the probe runs and proofs, the release comparison
(546 points equal) and the macro gate proof, each check's failing input included.

Run r21 is the sign-off command alone on release 2.1's configuration, from a clean clone of commit
``5f2c6eb``, which only empties ``tb/pending``, on r20's build folder (``signoff run
signoff/cittern_nav_90mhz_low_power.toml -D build=... -j 6 --record``). It ran beside the end of
r20, took 42 minutes, and gave the same figures as r20's own sign-off of release 2.1:

.. code-block:: text

   SIGNOFF PASS cittern_nav_90mhz_low_power: 28 passed; not applicable: lock, frozen, rebuilt, levels,
     faults, record

So release 2.1 is signed off by r20's layouts, project checks and sign-off of releases 1.1 and 1.2,
and r21's sign-off of release 2.1 on the same build, and not by one ``make signoff`` alone.

Releases 1.1 and 1.2 came out byte for byte as in r19. The DEF and the netlist files are equal. The
GDS files equal r19's once the dates of r19's library and structure records are set to zero, since
the GDS is now written without dates (``flow/stream.py``). The checksums, for the next run:

=========================================== ================================================================
File                                        SHA-256 (r20)
=========================================== ================================================================
``final/cittern_nav.gds`` (1.1)             ``ffc4299913af5adf4b7369806d17f15db2b34fb503da717488230703777934f7``
``final/cittern_nav.def`` (1.1)             ``200d65f8ab2a0b5458160f85ea037974c1926e7176dbce551fc435c248f0470a``
``final/cittern_nav.v`` (1.1)               ``67170e2540054ea6edc118d6928652a06bacc7238bfeb6be0d345bf7d655f502``
``lane_format/final/cittern_nav.gds`` (1.2) ``2e5c5c2c2628b2f9630ab08893964c0e1d067848e30eccc039198e29313873ad``
``lane_format/final/cittern_nav.def`` (1.2) ``3db81a54bbe26022aecc297dc355987ef07d48c17aa812ac6dcbd8e20ee983dd``
``lane_format/final/cittern_nav.v`` (1.2)   ``905654e708e65b2a8c76c24ba10a90c378652ccbefe88591a4ff626b0b94a3b3``
=========================================== ================================================================

Release 2.1's layout came out byte for byte as that of the trial run n5 (the same DEF).

======================================== ============== ============== ==============
Figure                                   r17 (2.0)      r19 (2.1)      r20 (2.1)
======================================== ============== ============== ==============
setup slack, functional, ss              +0.691 ns      -0.159 ns      +1.047 ns
setup slack, functional, tt and ff       +1.317, +1.297 +1.255, +1.258 +1.320, +1.300
hold slack, functional, ss and ff        +0.103, +0.172 +0.144, +0.167 +0.159, +0.171
setup and hold, shift, ss                +5.863, +0.669 +5.803, +0.553 +5.643, +0.650
setup and hold, shift, ff                +8.230, +0.172 +8.201, +0.167 +8.139, +0.171
pins over slew, load, fanout limits      0              14, 1, 0       0
clock pin slew at tt                     137.0 ps       127.9 ps       134.9 ps
IR drop, worst rail                      0.202%         0.135%         0.134%
power (estimate)                         164.9 mW       109.9 mW       108.9 mW
standard cell power                      94.5 mW        76.4 mW        75.5 mW
DRC markers, LVS                         0, pass        0, pass        0, pass
core clock insertion, ss (own)           3.253 ns       3.342 ns       3.093 ns
core clock skew, ss (own, nominal)       0.462 ns       0.516 ns       0.351 ns
lane spread, ss (own)                    0.284 ns       0.374 ns       0.297 ns
cells (synthesized netlist)              69,974         72,860         72,860
mutants, all and control                 96.7%, 95.0%   90.0%, 100%    90.0%, 100%
======================================== ============== ============== ==============

Not checked in these runs: LVS of the netlist with physical cells (the sign-off LVS takes the SRAMs
as black boxes), and the answers to the three mutant survivors, which run outside the release run
(``doc/verification.rst``).

Run r23, release 2.2
--------------------

Run r23 is ``make signoff`` on a clean clone of commit ``4426a57``, with the release bars. Releases 1.1, 1.2 and 2.1
passed with 29, 30 and 29 checks, every project check passed, and the three GDS files have the SHA-256 sums of r20
above. The run record *Release 2.2: the testbench release* gives its report lines.
