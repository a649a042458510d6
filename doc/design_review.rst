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
Finding          Severity  Failing case                                         Fix, or reason for none                               Covered by
================ ========= ==================================================== ==================================================== ====================================================
T1 insertion     high      the least tree of this kind from the west pin with   not adopted; the builder's tree is kept, and its      ``make targets`` (``clock_stages.rpt``), run t10
out of reach               ``clkbuf_16`` stages takes about 3.70 ns at ss       cells now include ``clkinv_8`` and ``clkinv_16``,     and the whole sign-off run
                           (mux 0.48, root 0.59, trunk 0.50, 0.41 and 0.35,     which take 0.15 ns to 0.29 ns a stage against 0.3
                           tap 0.49, local 0.48, leaf 0.40 ns); the trial       ns to 0.45 ns for a buffer; the target stays listed
                           came at 4.777 ns                                     with its figure
T2 skew from     high      stage counts are balanced but loads are not: a leaf  not adopted; the builder balances by delay (0.221     ``make targets``
unequal loads              with one load takes 0.238 ns and one with 20 takes   ns of skew on run t10)
                           0.521 ns; trial skew 0.839 ns, 1.275 ns derated
T3 gated leaves  medium    ``sdlclkp_4`` is 0.222 ns slower than ``clkbuf_8``   not adopted; with the builder's tree a gate stands    ``make targets``, sign-off slack in both modes
late                       at the same load at ss, so 3,000 gated registers     inside the tree and its branch is balanced
                           arrive late
T4 clock pin     high      at tt a ``clkbuf_8`` leaf meets 150 ps only up to    the builder aims the leaves at 0.22 ns at ss          sign-off ``clocks`` (clock pin slew at tt)
slew at tt                 0.081 pF (about 14 registers) and a 16-register      (``clock_max_slew``)
                           gate copy not at all
T5 trunk slew    medium    the root drives 2,570 um (0.414 pF) and the next     not adopted                                           sign-off ``electrical``
                           cell sees 0.639 ns against 0.5 ns
T6 hold with     medium    at 0.84 ns of skew a direct register to register     skew kept near 0.25 ns; hold repaired in the flow     sign-off ``slack`` at ss, tt and ff in both modes
tree skew                  hop fails hold by 0.27 ns at ff                      at both corners
T7 shift mode    high      the delay cells on the lane muxes' scan inputs are   the counts stay settings of the flow          sign-off ``slack`` and ``clocks`` in shift mode;
tied to core               set for one core insertion; 1 ns less core           (``scan_lane_delay_count``) and must be set again     listed as a weakness in ``doc/verification.rst``
insertion                  insertion turns the lane scan port hold to -0.91 ns  whenever the core insertion moves
================ ========= ==================================================== ==================================================== ====================================================
