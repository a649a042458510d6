Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete cases through it. Each
finding below gives the failing case, its severity, the change made and the test or run that covers it. Findings R1 to
R10 come from the first review of the plan. Findings S1 to S6 come from a second review of the plan and were checked
against the specification as it stands.

================ ========= ==================================================== ==================================================== ====================================================
Finding          Severity  Failing case                                         Fix, or reason for none                               Covered by
================ ========= ==================================================== ==================================================== ====================================================
R1 range lost    high      one hour after the prediction epoch an FP32 time     prediction evaluated in fixed point in                bench run ``model`` (case ``model_r1``), residual
in FP32                    has a 244 us step, and a code phase near             ``observables``, residual formed there, only the      within one LSB of the model
                           1,009,469 chips keeps 4 fraction bits                bounded residual converted to FP32
R2 aid waits     medium    a prompt dump during a filter update waits for the   one aid word per band computed at the end of each     RTL assertion on the loop latency, bench run
for shared units           FMA or the state macro, so the latency varies        update into a register, sampled at each dump          ``review`` (dumps of both bands during updates and
                                                                                                                                      in one cycle)
R3 throughput    medium    a channel with 0.8 samples per cycle of capacity     capacity run at 72 MHz with no sample lost,           bench runs ``workload`` and ``capacity``, goals
figure too weak            passes a 60 MHz workload                             ``capacity_msps`` at least 71.9, ``channel_msps`` at  ``bench_channel_msps`` and ``bench_capacity_msps``
                                                                                least 59.97 over 100 us or more
R4 half-written  medium    an update starting between two writes of a new       two prediction banks and a select taken only         bench run ``banks`` (prediction written while 
prediction                 prediction takes a residual of 1e8 m                 between updates                                       updates run)
R5 lane reset    high      an X lane reset clears the FIFO read side mid-cycle  only the core reset clears core-domain flops; a      bench run ``resets``
in core domain                                                                  lane reset blocks writes and the read side drains
R6 stream        high      a core reset after beat 1 leaves the receiver one    ``rec_last`` on the third beat, a reset drops a       bench run ``phases`` (core reset in each beat)
framing                    beat off for every later record                      partly sent record
R7 state in      medium    gate runs start the state macro at all ones, so the  filter idle and aids zero after reset until          gate runs of the sign-off command from all ones,
uncleared SRAM             aid drives both NCOs off                             software loads the state and starts it                bench run ``review``, four-state reset simulation
R8 stopped lane  medium    with a lane clock stopped the lock flags and chip    64 core cycles without a sample is a break: locks     bench run ``review`` (lane clock stopped and
clock                      output hold                                          clear and the chip output is held low                 restarted)
R9 mid-height    high      the filter macros wall in the mid-height record      filter macros aligned with that channel and set back  floorplan run with global route, layout picture
channel                    channel, about 140 nets with no way out              200 um or more from the record column
R10 size         medium    with ``cells`` at 76,000 a netlist of 114,000        none: the limit is a ceiling on the synthesized       first synthesis run record with the count by unit
ceiling                    passes                                               count; the size is held by ``RANGE_CORRELATORS``
                                                                                and reported against 38,000
S1 short lane    high      a 40-cycle lane reset while locked loses 40 samples  a lane reset is carried into the core domain as a    bench run ``breaks``
reset slips                and 10 carrier cycles with no break reported         break: locks clear, acquisition restarts, the next
phase                                                                           record is marked discontinuous
S2 aid handover  high      the first aid adds a Doppler that the loop           at the dump that first applies the aid, the loop      bench run ``review``
doubles Doppler            integrator already holds                             integrator gives up the same amount, and gets it
                                                                                back when the aid is removed
S3 prediction    high      a better prediction leaves the rate state relative   at a bank switch the filter adds old minus new        bench run ``banks`` 
switch moves               to the old one, 10 m/s off                           prediction rate and acceleration, scaled, to its
the estimate                                                                    states
S4 lane reset    high      an asynchronous lane reset near a clock edge splits  the lane reset passes a two-flop synchronizer in     bench run ``breaks``; the structure is held by the
splits the write           the write pointer's increment                        the lane domain before it blocks writes, and the      sign-off crossing check
pointer                                                                         pointers are cleared only by the core reset
S5 old bank      medium    software reloads the old bank while an update still  the running rates are copied from the bank at the    bench run ``banks`` 
reused                     reads it                                             switch, and the select write is acknowledged only
                                                                                once the switch has taken effect
S6 order of      high      a capture pairing the wrong edges joins halves of    the rising edge carries bits 11:6 and the following   bench run ``breaks`` (sample order)
DDR halves                 two samples                                          falling edge bits 5:0, as the interface states
================ ========= ==================================================== ==================================================== ====================================================

The first review of the budgets put the core clock insertion at about 3.3 ns at the slow corner against 3.5 ns. That
figure was too low, as the review of the clock tree below shows.

Review of the core clock tree
-----------------------------

After the first full pass missed the insertion target (4.636 ns at ss), a tree built by script was planned: gate copies
of at most 16 registers at the leaves, leaf groups of 20 under ``clkbuf_8``, two local levels of ``clkbuf_16``, 8 taps
and a trunk of three ``clkbuf_16`` stages joined in pairs, each midway between the two cells that it drives. The plan
and the requirements were reviewed with the stage delays of the kit's ss, tt and ff tables and the stage table of one
routed trial (t9 in ``runs/clock_insertion.rst``).

================ ========= ==================================================== ==================================================== ====================================================
Finding          Severity  Failing case                                         Fix, or reason for none                              Covered by
================ ========= ==================================================== ==================================================== ====================================================
T1 insertion out high      the least tree of this kind from the west pin with   fixed: the tree of the flow is designed stage by     ``make targets`` (``clock_stages.rpt``), runs t18
of reach                   ``clkbuf_16`` stages takes about 3.70 ns at ss (mux  stage with a ``clkinv_16`` trunk, and its latest     and r13
                           0.48, root 0.59, trunk 0.50, 0.41 and 0.35, tap      sink comes at 3.188 ns at ss (t18)
                           0.49, local 0.48, leaf 0.40 ns); the trial came at
                           4.777 ns
T2 skew from     high      stage counts are balanced but loads are not: a leaf  fixed: leaves and taps are grouped by estimated load ``make targets``, runs t18 and r13
unequal loads              with one load takes 0.238 ns and one with 20 takes   and matched by cell size on the placement and the
                           0.521 ns; trial skew 0.839 ns, 1.275 ns derated      global routes; 0.361 ns of skew at nominal delays
                                                                                (t18)
T3 gated leaves  medium    ``sdlclkp_4`` is 0.222 ns slower than ``clkbuf_8``   fixed in part: the gate copies take less than half   ``make targets``, sign-off slack in both modes
late                       at the same load at ss, so 3,000 gated registers     the load of a free leaf and are matched by size;
                           arrive late                                          0.08 ns is left (T11)
T4 clock pin     high      at tt a ``clkbuf_8`` leaf meets 150 ps only up to    the leaves are sized for 0.09 pF and the gate copies sign-off ``clocks`` (clock pin slew at tt), run r13
slew at tt                 0.081 pF (about 14 registers) and a 16-register gate for 0.035 pF, and a smaller size is kept only within
                           copy not at all                                      0.22 ns of slew at ss
T5 trunk slew    medium    the root drives 2,570 um (0.414 pF) and the next     fixed: no trunk inverter drives two arms of over 300 sign-off ``electrical``
                           cell sees 0.639 ns against 0.5 ns                    um; the largest trunk load is 0.303 pF with 0.30 ns
                                                                                of slew (t18)
T6 hold with     medium    at 0.84 ns of skew a direct register to register hop skew 0.36 ns at ss and 0.13 ns at ff; hold repaired  sign-off ``slack`` at ss, tt and ff in both modes
tree skew                  fails hold by 0.27 ns at ff                          in the flow at both corners
T7 shift mode    high      the delay cells on the lane muxes' scan inputs are   fixed: the flow derives the count from the trees as  sign-off ``clocks`` and ``slack`` in shift mode,
tied to core               set for one core insertion; 1 ns less core insertion built, in the shift stage and again in the shift     runs t18 and r13
insertion                  turns the lane scan port hold to -0.91 ns            ECO; on t18, 0.81 ns shorter than t10, it gives one
                                                                                cell on Ka and two on X
================ ========= ==================================================== ==================================================== ====================================================

Review of the designed core clock tree
--------------------------------------

The tree of the flow (``flow/core_clock_tree.tcl``) and its documents were reviewed with the kit's
ss, tt and ff tables and the routed stage tables of trial t18 (``runs/clock_insertion.rst``). The
review found the structure sound: every path passes one inverter at each trunk level with an even
number of inversions, the trunk and spine stay under 0.5 ns of slew, and the enable of each gate
copy loses one leaf delay against the single gate of the builder's tree.

================ ========= ==================================================== ==================================================== ====================================================
Finding          Severity  Failing case                                         Fix, or reason for none                              Covered by
================ ========= ==================================================== ==================================================== ====================================================
T8 budget not a  medium    the stage budget by class left out the wire delay    documents corrected: the budget follows the latest   ``make targets`` (``clock_stages.rpt``)
bound                      (0.148 ns on the latest path) and took class maxima  path (3.316 ns from the tables) and gives the
                           below the latest path's own loads; stacked with      stacked figure as no bound
                           both, a gated leaf comes to 3.54 ns, over 3.5 ns
T9 matching not  high      the matching sizes cells on the global routes and    not adopted in release 1.1: no matching on the       sign-off ``clocks`` (clock pin slew at tt),
checked after              measures at the leaf outputs; on t18 the latest path extracted routes; the sign-off check judges every    ``make targets``
routing                    runs through a tap and a leaf that it made smaller   clock pin at tt on its own extraction
                           (``clkbuf_8``, ``clkbuf_4``), and the leaf's net
                           grew from 0.042 to 0.051 pF, where the tt tables
                           give 0.162 ns of clock pin slew
T10 tap step and medium    a tap of 0.206 pF made ``clkbuf_8`` reaches 0.543 ns not adopted: the step test does not check the tap's  sign-off ``electrical``
max transition             of slew on its own net, over 0.5 ns, while its       own slew; no tap over 0.29 ns on t18
                           leaves stay within 0.22 ns, so the step is taken
T11 gated leaves medium    at the two cluster limits ``sdlclkp_4`` takes 0.498  not adopted: free leaves of at most 0.07 pF would    ``make targets`` (derated skew)
still slower               ns against 0.419 ns for ``clkbuf_16``; a free leaf   leave a step; the derated skew of 0.662 ns stays
                           over 0.075 pF has no smaller size within the slew    listed
                           limit, so a tap that holds both keeps 0.08 ns of
                           skew
T12 joined       low       a lone register joins a cluster up to 1.25 times the documents corrected; no change to the join rule      sign-off ``clocks`` (clock pin slew at tt)
clusters over              limit, so a gate copy can reach 0.044 pF, 0.527 ns
the limit                  and 0.142 ns of slew at tt, 6% under the 150 ps rule
T13 lane delay   low       the count is extrapolated from the first delay cell, the shift ECO measures again on the extracted        sign-off ``clocks`` (port skew in shift mode)
count from one             which sees the scan clock net's own slew; a cell     routes; the counts of t18 stay the same under either
cell                       added at the mux adds 1.056 ns where 1.593 ns is     figure
                           predicted, which can keep one cell too few
================ ========= ==================================================== ==================================================== ====================================================

Review of the release 1.2 plan
------------------------------

Release 1.2 adds the lane sample format as a functional ECO on the routed layout of release 1.1.
The plan of the change was reviewed against the requirements, findings E1 to E5 below. Its
specification (the sample format of the channel, the lane reset, ``CONTROL`` and the table of
requests that meet) was then reviewed against the rest of the specification before the RTL patch
was written, by working the rules cycle by cycle through the RTL of the lane capture and the
sample FIFO and by a sweep of the lane reset phase against the core clock, findings L1 to L5. The
review found the rule for a lane reset sound: over 20,000 random phases at 60 and 72 MHz, with
crossing delays up to the 10 ns of the constraints, the last word before a reset is presented
from two cycles before to one cycle after the ``lane_break`` pulse and the first word after it
four or more cycles after, so no sample joins halves from both sides.

================ ========= ==================================================== ==================================================== ====================================================
Finding          Severity  Failing case                                         Fix, or reason for none                              Covered by
================ ========= ==================================================== ==================================================== ====================================================
E1 formed valid  high      a formed-sample valid that reaches the channel's     the patch works at nets: the formed sample and valid ECO run record (cells added, removed and moved
pulls the NCOs             enables changes the next state of about 280 flops    drive the nets that the channel reads, and only the  against the estimate, NCO path slack before and
into the patch             per channel, and copying their cones re-synthesizes  new flops and ``cfg_rdata[5:4]`` get new cones;      after), sign-off ``equiv`` and ``rtl`` of the ECO
                           the NCO adders around locked cells                   the equivalence check proves the rest                configuration
E2 removed gates high      the read-back gates of ``cfg_rdata[5:4]`` drive      the swept gates are listed under ``except`` with the sign-off ``frozen`` and ``goals`` of the ECO
fail the frozen            nothing once the new cones are in, and the frozen    reason, and a goal bounds the cells removed          configuration
placement                  placement fails on any removed start cell
E3 lane reset    medium    in a falling-start format the held half of the last  the held half is dropped in the cycle after the      bench run ``lane_phases`` at 60 and 72 MHz (a lane
joins two                  word before a lane reset is joined to the first      ``lane_break`` pulse, and the specification shows    reset alone in each falling-start format at each
samples                    rising half after it                                 that this keeps order with the data at every phase   phase, records checked against the model)
                                                                                                                                     and test ``held_half`` since release 2.2 (the last
                                                                                                                                     word presented in the cycle after the pulse; it
                                                                                                                                     fails on a one-cycle early clear in
                                                                                                                                     ``make held-half-fails``)
E4 chain         medium    six new flops placed together join one chain, which  new flops join the core chains only, each a chain    floorplan and scan check and scan shift simulation
balance and                grows to a spread of 7, and the held half beside     shorter than the shortest plus two; chain report     on the ECO layout, ECO sign-off ``slack`` in shift
domains                    the FIFO could join a lane chain                     written again; shift and functional hold repaired    mode
                                                                                on the extracted ECO layout
E5 new flops on  medium    a held half or ``CONTROL`` bit on a correlator       new flops only on free core leaves, within the leaf  ECO sign-off ``equiv`` and ``clocks``, bench run
gated leaves               bank's gated leaf stops loading when the gate closes load limit                                           ``format_locked`` (each format after range lock)
                           after range lock
L1 presenting    medium    "the cycle in which a word is read" named the FIFO's defined as the cycle in which ``read_valid``         bench run ``formats`` (``CONTROL`` writes around a
cycle ambiguous            read in one place and ``read_valid`` in another, so  presents the word, in the channel and in the table   presented word)
                           a ``CONTROL`` write beside a word had two outcomes   of requests that meet
L2 lane clock    medium    a lane clock that stops and restarts without a lane  stated: the halves form one sequence across a stop,  bench test ``lane_stops`` since release 2.2 (each
stop                       reset joins the filler halves of the extra cycle     with one joined sample at the restart in a           format, the clock stopped high and low, a lane
                           into one or two samples, and nothing said so         rising-start format, and one or two in a             reset across a stop), in runs ``breaks`` of
                                                                                falling-start one; a lane reset across the stop      releases 1.2, 2.0 and 2.1, also at gate level
                                                                                starts afresh
L3 time tags     low       "time tags count formed samples" contradicted the    corrected: only the integration counter and the      bench runs ``format_workload`` and
                           time tag, which counts core cycles                   empty-cycle count follow formed samples              ``format_capacity``
L4 samples lost  low       a lane reset loses one sample more in a falling-     stated in the specification                          bench run ``lane_phases``
at a lane reset            start format than in a rising-start one
L5 flag rules    low       the order of the set and clear rules of              given as an ordered list; a write that leaves both   bench run ``formats``
implied                    ``half_held`` was implied, and "after                format bits as they are has no effect
                           ``FALLING_START`` is set" could be read as any write
================ ========= ==================================================== ==================================================== ====================================================

Review of the release 2.0 plan
------------------------------

Release 2.0 is the 90 MHz grade: release 1.2's function built again from synthesis with every
functional clock 1.2 times faster. The plan was reviewed against the requirements, the grade's
limits and the measured figures of releases 1.1 and 1.2, by recomputing its budgets at 90 MHz core
and 72 MHz lanes and reading the testbench's clock arguments. The review confirmed the lane capture
window (1.15 ns of setup, as at 60 MHz), the Gray and crossing bounds below both new periods and
below 11.574 ns, the SRAM read data half period, the port arithmetic, the carrier update at 5 of
22 cycles, the FIFO depth and an IR drop near 0.21%. Findings G1 to G4:

================ ========= ==================================================== ==================================================== ====================================================
Finding          Severity  Failing case                                         Fix, or reason for none                              Covered by
================ ========= ==================================================== ==================================================== ====================================================
G1 run lists     high      the bench defaults to 16.666 ns lanes and takes the  the grade has its own design file, written from      runs b1 and r17, grade sign-off ``bench`` and
hold the old               first ``+ka_ns``, so at the grade the workload       release 1.2's with every run at 11.111 ns core and   ``goals`` (``channel_msps`` 72.0045,
lane rates                 prints 60.0015 against 71.96 and capacity 72.0046    13.888 ns lanes, the capacity runs and the second    ``capacity_msps`` 86.3975); the two run lists side
                           against 86.28, and the ``lane_phases`` run near the  ``lane_phases`` run at 11.574 ns, and the release    by side in ``runs/grade_layout.rst``
                           break is never run                                   1.1 bench as an extra bench at the same clocks
G2 setup         medium    release 1.2's worst setup is the ten-gate read-back  register read-back named as a path class; synthesis  runs s4 and p10, path classes before layout and
baseline was               of ``cfg_rdata[5]``, -1.870 ns at 11.111 ns, which   builds it as a mux tree into the channel's           at placement (``runs/grade_synthesis.rst``); run
release 1.1                faster adders do not touch                           registered ``cfg_rdata``                             r17, grade sign-off ``slack``
G3 NCO paths     medium    the frequency path is -0.696 and -0.666 ns and the   prefix adders from synthesis at 11.111 ns, both      runs s4 and p10 (both NCOs before layout and at
short in logic             cycle count -0.439 and -0.332 ns at 90 MHz, nearly   channels checked before layout, the NCO kept in one  placement), run r17 (both NCOs on the grade's
                           equal on both channels, so placement cannot recover  cycle; a branch of its own for ``advance`` if still  hand-off parasitics, ``runs/grade_layout.rst``)
                           them                                                 short
G4 cell ceiling  low       ``cells = 76000`` passes up to 114,000 synthesized   the sign-off bar is stated, and the grade's count is  run s4, the first synthesis of the grade, with the
misread                    cells, and the patched RTL starts at 66,931 cells,   reported by unit against 66,931 and 38,000           count by unit (``runs/grade_synthesis.rst``)
                           not 66,709
================ ========= ==================================================== ==================================================== ====================================================

Review of the release 2.1 plan
------------------------------

Release 2.1 is the 90 MHz grade with its power cut for the same function, clocks, outline, pins
and macro places. The plan was reviewed against the requirements, release 2.1's limits and the
kit's SRAM and standard cell Liberty files, by working a record write, a stream read, a filter
update and a register access through the gated wrappers cycle by cycle and recomputing the SRAM
share, the clock pin power of the ungated registers, the time left for a gate enable and the
insertion of a gated leaf at the far corner. Findings P1 to P4 come from that review. Finding P5
is a fault of the plan that the first comparison of the RTL of releases 2.0 and 2.1 showed, and
is kept in the same form.

================ ========= ==================================================== ==================================================== ====================================================
Finding          Severity  Failing case                                         Fix, or reason for none                              Covered by
================ ========= ==================================================== ==================================================== ====================================================
P1 macro gate    medium    every gate's test enable is ``scan_en``, so in shift every gate keeps ``scan_en`` on its test enable, and    run k1, the macro shift probe (``make macro-shift``)
open in shift              all eight macros are clocked while ``csb0`` and      each SRAM wrapper holds ``csb0`` high while          on release 2.1's placed netlist, which must also
                           ``web0`` come from shifting registers, and a shift   ``scan_en`` is high; the specification states that   fail on release 1.1's (``make macro-shift-fails``);
                           cycle that selects a write puts a random word into   no shift cycle reads or writes a macro               the scan shift simulation on release 2.1's netlist
                           a macro
P2 tree change   medium    the tree's tap grouping by place and the macro sinks the tree's settings of release 2.1 sit behind        the release run, with releases 1.1 and 1.2 byte for
alters frozen              would change the trees of releases 1.1, 1.2 and 2.0, values that only it sets (``core_gated_leaf_load``,  byte as in r17; run w0, ``RELEASE=2.0`` from a clean
releases                   which ``make signoff`` rebuilds, and ``RELEASE=2.0`` ``outline_back_gap``); the grouping by place was     clone with r17's figures
                           would no longer reproduce r17                        tried so and taken out again; the macro clock pins
                                                                                become gated sinks through the RTL alone
P3 comparison    low       ``clk1`` of every macro is tied low where release    both are named in the specification; the comparison  runs q1 to q3 (``runs/equivalence_releases.rst``)
with release               2.0 clocks it, so the black boxes' ``clk1`` pins     holds the reset inactive and ``scan_en`` low and
2.0 has built-in           fail, and a register that a gate loads in reset      sets the ``clk1`` pins aside, with the reasons
differences                differs                                              written
P4 power goal    low       up to 38.25 mW of the 39.9 mW asked for is clock pin ``power_mw`` and the SRAM figures are marked as       the power record (``runs/power.rst``) and the
rests on the               energy of a typical-only macro model, so the goal    estimates, and the standard cell power has a goal    release sign-off's ``power`` and ``goals`` items
SRAM model                 can be met on the model alone                        of its own, at most 85 mW
P5 comparison    low       the plan gates ``clk0`` of every macro but names     ``clk0`` is named in the specification as the third  run q4 (``make equivalence-releases``, both clock
misses the port            only ``clk1`` and the reset loads as differences;    difference and set aside with ``clk1``; ``csb0``,    pins aside, 546 points equal); runs q6 and q7, the
0 clock                    with the macros as black boxes the eight ``clk0``    ``web0``, ``wmask0``, ``addr0`` and ``din0`` stay    gate proof of both wrappers with the listing of the
                           pins are compare points that differ in every gated   compare points; a proof holds the gate's enable to   eight macros (``make macro-gate-proof``), which
                           cycle, so the comparison fails on a design that      every edge at which ``csb0`` is low                  fails on a copy whose gates open for writes alone
                           behaves as specified (run q1, 8 of 554 points)                                                            (``make macro-gate-proof-fails``)
================ ========= ==================================================== ==================================================== ====================================================
