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

The review of the budgets also found the core clock insertion tight, about 3.3 ns at the slow corner against 3.5 ns with
a trunk from the west edge to the far corners. The clock multiplexer therefore sits at the pin, the trunk runs to the die
centre and the clock gates sit at the leaves. The clock tree run reports insertion and skew at both corners.
