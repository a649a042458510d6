Verification
============

The testbench ``cittern_nav_tb`` drives the block at its pins alone and checks what it sees there and in the register
map. It holds one instance of ``cittern_nav``, named ``dut``, with its default parameters. It is written from the
interface description and the specification, and every expected value below is derived from them. A run is chosen by
``+test``, which names one test or several separated by commas, and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its
last line. A watchdog in simulated time, restarted at the start of each test, ends a run that hangs with
``BENCH FAIL``. The bench writes no file, makes no call outside SystemVerilog and reads no signal inside the
design.

Bench files
-----------

========================= ==============================================================================================
File                      Contents
========================= ==============================================================================================
``tb/bench_pkg.sv``       register addresses and fields, the component sequences and the combined chip, the sine table
                          and the mixer Q output, FP32 conversions, the reader of the test case files
``tb/lane_driver.sv``     one digitizer lane: forwarded clock, DDR data, lane reset pin, a synthetic signal or queued
                          samples
``tb/register_driver.sv`` register port requester and its protocol checks
``tb/stream_monitor.sv``  record stream receiver with random back-pressure, framing and field checks
``tb/cittern_nav_tb.sv``  clocks, the core reset, the instance, the exciter checks and the runs
========================= ==============================================================================================

Two checks need what the pins cannot give, and their files reach inside the design. They are kept apart from the bench
that the sign-off command runs (see Probe runs below).

The bench is compiled after the design, in this order: the cell models of the PDK (``primitives.v`` and
``sky130_fd_sc_hd.v`` of ``sky130_fd_sc_hd``, for the cells inside ``clock_mux`` and ``clock_gate``), the two SRAM
models in ``tb/models``, the files of ``rtl``, then ``tb/bench_pkg.sv``, ``tb/lane_driver.sv``,
``tb/register_driver.sv``, ``tb/stream_monitor.sv`` and ``tb/cittern_nav_tb.sv``. Verilator builds it with
``--binary --timing`` (or ``--cc --main --exe --timing``) and ``-DFUNCTIONAL -DUNIT_DELAY=`` for the cell models. The
runs start from the repository root, so that ``tests/cases`` is found.

Stimulus
--------

``core_clk`` runs at the period given by ``+period_ns`` (13.333 ns by default), on a fixed grid of edges so that the
period does not drift. Each lane clock runs at ``+ka_ns`` or ``+x_ns`` (16.666 ns by default) and starts at a random
phase of its own. Bits 11:6 of a sample are driven a quarter period before the rising edge and bits 5:0 a quarter
period before the falling edge, so the data is centre-aligned. ``scan_mode``, ``scan_en`` and ``scan_in`` are held
low.

The synthetic signal of a lane is a carrier at a Doppler offset from a quarter of the sample rate, phase-modulated by
the range code, with noise. For sample ``n`` it is ``A cos(2 pi (phi + theta_n) + m c_n)`` plus half the sum of four
uniform draws from -250 to 250, rounded and limited to 12 bits. ``theta_n`` is a 32-bit phase stepped by the frequency
word after every sample, and ``c_n`` is the combined chip at the code start plus the chip count of a 32-bit chip phase
stepped by the chip word, in the same way as the carrier and chip NCOs of the channel.

==== ==================== ======== ========= ========== ========== ==========
Band Frequency            ``phi``  ``A``     ``m``      Chip rate  Code start
==== ==================== ======== ========= ========== ========== ==========
Ka   15 MHz + 37.2 kHz    0.03     1000      0.8 rad    0.4995     283,117
X    15 MHz - 12.9 kHz    -0.04    1000      0.8 rad    0.4991     702,410
==== ==================== ======== ========= ========== ========== ==========

A lane is started in one of two ways, both given by the specification:

* The lane reset pin is held low while the channel is set up and enabled, and released a quarter period before a
  rising edge. The sample whose first half arrives on the third rising edge after the release is the first written.
* The lane clock is stopped through the core reset with the lane reset pin high. When it starts, the samples whose
  first halves arrive on the first four rising edges are lost while the lane leaves reset.

The test case replays use the second way, because the case files are written for it, and start the lanes within one
lane period of the last register write. A lane reset pulse of ``L`` lane periods that starts and ends away from a
rising edge loses ``L + 1`` samples. Near a rising edge the synchronizer may take one edge more at either end, so the
bench then accepts ``L`` to ``L + 2``.

Checks at the ports
-------------------

The register port requester raises ``reg_req`` with its address and data, holds them until it samples ``reg_ack``, and
lowers the request in the cycle after. It samples the port in the middle of each cycle and reports:

* ``reg_ack`` high or unknown while ``core_rst_n`` is low,
* ``reg_rdata`` not zero outside ``reg_ack``,
* ``reg_ack`` without an outstanding request, and so a second acknowledge of one request,
* ``reg_ack`` less than two cycles after the first cycle of the request,
* no acknowledge within 20,000 cycles.

Acknowledge delays are checked exactly where the specification gives them. A global register or an address with no
register acknowledges in cycle 2 of the request, a channel, record or filter register in cycle 3, a ``STATE_DATA``
write with the filter idle in cycle 4, a ``STATE_DATA`` or ``HISTORY_DATA`` read with the filter idle in cycle 6, and a
``PRED_SELECT`` write with the filter idle in cycle 33. A ``WINDOW_ADDRESS`` write must take six cycles or more.

The record stream receiver drives ``rec_ready`` at random in the middle of each cycle, with a set chance of being high
or held low, and takes a beat on a clock edge at which ``rec_valid`` and ``rec_ready`` are high. It frames records by
``rec_last`` and reports:

* ``rec_valid`` high or unknown while ``core_rst_n`` is low,
* a beat that changes before it is transferred, unless a core reset came between,
* a frame of other than three beats, unless a core reset came during it, in which case the frame is discarded and its
  last three beats must form a record,
* a band that carries no traffic in the run, and a code phase above 1,009,469,
* a time tag that is not before the present cycle counted from the core reset, or not above the band's previous one,
* a sequence number that does not follow the band's previous one, or that is not 0 for the first record of a band after
  a core reset or after the channel is enabled again.

The exciter outputs must be low while ``core_rst_n`` is low and known otherwise, and ``exc_*_chip`` may be high only in
a cycle after one in which ``exc_*_range_lock`` was high. Because the core reset clears them asynchronously, they must
also be low 1 ps after every falling edge of ``core_rst_n`` except the first of a run, which may meet reset
synchronizers of unknown state.

Expected records
----------------

With both loops off, or with the carrier loop running with both paths off and no aid, every field of a record follows
from the count of processed samples. For the ``k``-th record after ``ENABLE``, with ``N`` samples per interval, a
carrier base ``F``, a chip rate ``R``, a pass of ``M`` intervals and ``chips(n) = floor(n R / 2^32)``:

=================== ===========================================================================================
Field               Expected value
=================== ===========================================================================================
``carrier_phase``   bits 51:20 of the 64-bit product ``k N F``, with ``F`` signed
``chip_fraction``   bits 31:28 of ``k N R``
``sequence``        ``k - 1`` modulo 16
``discontinuity``   0
``carrier_lock``    1 from record 4, after four passing dumps
``code_phase``      ``chips(k N)`` before record 5, 0 in record 5, where the acquisition is armed at the first
                    boundary with carrier lock, then ``chips(k N) - chips(5 N)``, and from record ``13 + M`` on
                    ``(code start + chips(k N))`` modulo 1,009,470, the code phase of the signal
``range_lock``      1 from record ``13 + M``
=================== ===========================================================================================

With fewer than 77 correlators the second pass moves range lock by ``M + 8`` records, and the bench takes the number
from ``CONFIG``. After a break the lock count restarts at the first record marked discontinuous, so carrier lock returns
three records later, the acquisition is armed in the record after that, and range lock follows after the same number of
records as above, with the code phase of the signal counting the lost samples.

Every run uses ``N = 300``, ``M = 8`` and a range threshold of 6000 unless it says otherwise. With passes of four
intervals the reference model missed about one X acquisition in ten at random code starts, and with eight it missed
none of 100.

The totals of processed samples are read through ``CHIP_PHASE`` (``n R`` modulo 2^32) and ``CARRIER_CYCLES`` once the
lanes have stopped, and compared with the samples sent less those lost to lane resets.

The regenerated chip is checked from the second interval after range lock on, because the last sample before the code
shift still carries the chip of the old code phase. The workload checks ``exc_ka_chip`` and the capacity run checks
both channels. The number of changes of ``exc_*_chip`` from the cycle after one dump to the cycle after the next equals
the number of changes of the combined code between the two code phases. Each code phase is taken one chip lower when the last sample of its interval had a
chip edge, because a sample takes its chip before its own code step.

Runs
----

========== ============================================================== ============================================
Run        Plusargs                                                       Contents
========== ============================================================== ============================================
workload   ``+test=workload``                                             both lanes at 60 MHz for 255 us, Ka with its
                                                                          loops off and every field checked, X with
                                                                          both loops running, the filter running, 75%
                                                                          ready
capacity   ``+test=capacity +ka_ns=13.888 +x_ns=13.888``                  both lanes at 72 MHz, both channels with
                                                                          every field and the chip checked, no sample
                                                                          lost
model      ``+test=model``                                                replay of every test case
resets     ``+test=resets``                                               each reset alone in mid-traffic, at its
                                                                          minimum length and all together, accesses in
                                                                          the first cycle after a reset, loss of
                                                                          carrier lock
resets     ``+test=resets``                                               the same from a random start state
           ``+verilator+rand+reset+2 +verilator+seed+12``
phases     ``+test=phases``                                               core reset in each cycle of a register
                                                                          transfer, in each beat of a record and close
                                                                          to lane clock edges
review     ``+test=review``                                               filter idle until started, aid handover,
                                                                          dumps of both bands in one cycle and during
                                                                          updates, a lane clock stopped and restarted
banks      ``+test=banks``                                                bank written while updates run, bank switch
                                                                          during an update, estimate across the switch,
                                                                          predicted rates taken by the filter
breaks     ``+test=breaks``                                               short lane reset while locked, ``ACQUIRE``
                                                                          while locked, lane resets close to clock
                                                                          edges, order of the DDR halves, loop term
                                                                          saturation
registers  ``+test=registers,dump_requests``                              every address read and written, acknowledge
                                                                          delays, window pointers, a new integration
                                                                          length, overflow; then requests in the cycle
                                                                          after dumps
stream     ``+test=stream``                                               back-pressure until more than 512 records
                                                                          per band are lost, then the drain and the
                                                                          window
arithmetic ``+test=arithmetic``                                           special values through the FMA and the aid
                                                                          word conversion
carry      ``+test=carry``, only under ``probe_tb``                       both lanes at 60 MHz with the time tag
                                                                          preloaded, 30 exact records per band across
                                                                          the carry into bit 27 of the time tag
========== ============================================================== ============================================

Plusargs on two lines belong to one run, in that order. The sign-off command appends ``+period_ns`` to every run but
carry, which it does not run. Release 2.2 added ``dump_requests`` to the registers run, as ``+test=registers,dump_requests``.

Each test of a run starts with its own power-up reset. Between two tests the bench stops both lane clocks, returns the
lane drivers, the record stream receiver and its own settings (lane periods, sample formats, checking flags, kept
records) to their values at time 0, and keeps its error counts. The next test's reset is then a core reset in
mid-run, which the specification allows from any state. Only the first test of a run starts from the random or all-ones
state of the gate-level and random-start runs.

workload
~~~~~~~~

Both lanes run at 60 MHz from a lane reset release with both channels enabled. Ka runs with its loops off, and every
field of its records is checked as above, together with the chip output. X runs its carrier loop (``CARRIER_GAIN``
0x00000805) from a base 300 Hz above the signal and its chip loop (``CHIP_GAIN`` 0x00000E0A). Its sequence and lock bits
are checked as for Ka, its code phase must lie within one chip of the expected one, its carrier phase within 0.1 cycle
of the signal phase from the eighth record on, and its final chip phase must differ from the nominal one. The filter
runs on a state that no update changes, so that the FMA and both macros are busy, with no aid applied. Fifteen records
after range lock the lanes stop, and the processed Ka samples, ``OVERFLOW_COUNT``, ``BREAK_COUNT`` and ``STATUS`` are
checked. The run prints ``FIGURE channel_msps``, the lower of the two channels' sample rates, from ``N`` times the
number of records less one over the span of their time tags, in core clock periods. The limit is 59.97.

capacity
~~~~~~~~

Both lanes run at 72 MHz with both channels' loops off, so that every field of every record of both channels is checked,
and so is the chip output. Five records after range lock the lanes stop, and the processed samples of each channel must
equal those sent, with ``OVERFLOW_COUNT`` at 0. The run prints ``FIGURE capacity_msps`` in the same way as the workload.
The limit is 71.9.

model
~~~~~

Each case named in ``+cases``, by default all four, is replayed from a core reset with the lane clocks stopped. The
register writes of ``registers.hex`` are made in order, the lanes then start with the samples of their files, back to
back at 60 MHz, and each clock stops after one more rising edge. Words 1 and 2 of every record are compared in order
with ``ka_records.hex`` and ``x_records.hex``, and the reads of ``reads.hex`` are made after the last record. A missing
file, a missing end line or a line of the wrong length fails the run and names the file. The receiver holds
``rec_ready`` high 70% of the time.

resets
~~~~~~

The run starts from a core reset with the lane clocks stopped and brings both channels to range lock. It then applies:

#. A Ka lane reset of 10 periods. Within 20 core cycles all three Ka exciter outputs are low, ``BREAK_COUNT`` counts
   one, ``BREAK`` is set and clears when 1 is written, and the first Ka record after the break is marked discontinuous
   with both lock bits clear. X keeps its locks, and its records stay exact. A channel register is read in the first
   cycle after the reset ends.
#. An X lane reset and a Ka lane reset of four periods each, the minimum length, with the same checks.
#. Once both lanes stop, the processed samples must equal those sent less ``L + 1`` per lane reset.
#. A core reset of four core periods, the minimum with both lane clocks stopped, after which every register listed in
   the next item reads its reset value, and both channels are brought up again from the stopped clocks.
#. A core reset of ten core periods in mid-traffic with a read of ``INTEGRATION`` raised during the reset. The read must
   be acknowledged once, after the reset, with the reset value. ``ID``, ``SCRATCH``, ``CONTROL``, ``STATUS``,
   ``CARRIER_GAIN``, ``INTEGRATION``, ``CHIP_RATE``, ``BREAK_COUNT``, ``CHIP_PHASE``, a bank register,
   ``RECORD_STATUS``, ``RECORDS_LOST``, the filter ``STATUS``, ``CONTROL``, ``UPDATE_COUNT``, ``PRED_SELECT`` and the
   aid word must read their reset values, ``TIME_TAG`` must count from the reset, and no record may be sent in the 600
   cycles that follow.
#. A core reset of 67 ns, the minimum with the lanes at 60 MHz, with a ``TIME_TAG`` read in the first cycle after it.
   Both channels are then run to range lock.
#. The core reset and both lane resets together, each at its minimum length, asserted 0.1 core periods after a clock
   edge at which ``exc_ka_chip`` is high. The exciter outputs must be low at once.
#. ``CARRIER_THRESHOLD`` of Ka is raised out of reach just after a record. The next seven Ka records must still show
   carrier lock, the eighth must not, and ``exc_ka_carrier_lock`` must then be low.

After each core reset both channels are brought up again, and their first records must be exact. The second resets
run does all of this from a random start state of the design.

phases
~~~~~~

A core reset of minimum length is asserted in each of cycles 0 to 4 of a register transfer, once before and once after
the middle of the cycle, for a ``SCRATCH`` write, a ``CARRIER_BASE`` write and an ``ID`` read. The requester holds its
request, so it must be acknowledged exactly once. A write acknowledged after the reset must have taken effect, one
acknowledged before it must have been cleared by it, and the read must return the identifier.

A core reset is then asserted while each of the three beats of a record is presented, once before and once after the
clock edge that transfers it, and once just after the last beat of a record, with both channels writing a record every
16 samples. The receiver must discard exactly one frame when a record was cut, none otherwise, and receive records of
both bands after it.

Finally, a core reset of four lane periods is asserted 0.1 ns before and 0.1 ns after a rising and a falling edge of
each lane clock, and released at the same offsets from an edge of the other lane clock. Both channels are then brought
up again and their first four records must be exact, so that no sample from before the reset and no entry that was not
written reaches a channel.

review
~~~~~~

Right after the core reset the filter must read idle with both aid words 0. Both channels then run their carrier loops
with both paths off and ``AID_ENABLE`` set, so that the NCO word equals the base word plus the applied aid less the aid
taken into the integrator at the handover. Six exact records per band follow, during which the filter must stay idle,
count no update and no skipped dump, and leave both aid words at 0 and both NCO words on their bases.

The filter is then loaded with a rate state of 5,030,250, an acceleration of 500 carried into the rate by the transition
matrix, and aid factors of 1, and started with both aids enabled. Each update raises both aid words by 500. It runs
until range lock is 14 records old. Meanwhile the NCO word of each band is read every 180 cycles and must stay at its
base plus a multiple of 500 between 0 and 100,000, so that the handover moves it by nothing and later aid changes move
it by the change. Both words must move at least once, the Ka aid word must equal 5,030,250 plus 500 per update,
``SKIPPED_DUMPS`` must count a Ka dump during an update, and the filter ``STATUS`` must show ``AID_VALID`` and all four
measurement kinds. With the aid withdrawn both NCO words must then hold.

The X lane runs 0.1% slower than the Ka lane and starts ten core cycles earlier, so that the X dumps drift through the
Ka dumps by half a cycle per interval. Among the records at least one pair of Ka and X records must carry the same
time tag, and at least one X dump must fall within an update, judged from the start tags in the history macro and the
shortest update length of 1913 cycles. The loop latency itself is held by the assertion in ``carrier_loop``.

Last, the X lane clock stops. Its last sample is presented after the fourth core clock edge that follows the last rising
edge of the lane clock, so the 64th cycle without a sample is the one after core edge 68, and the exciter shows the
cleared locks one cycle after the channel. Both X locks must be high after core edge 69 and low after edge 70, all three
X exciter outputs must be low after edge 71, and ``STARVED``, ``BREAK`` and ``ACQUIRING`` must be set with one break
counted, while Ka keeps its locks. When the clock restarts, the next X record is marked discontinuous and the locks and
the code phase return as given above.

banks
~~~~~

Ka runs with ``N = 800`` and its loops off. Bank 0 is given a Doppler rate of 256 cycles per interval and selected, and
``PREDICTED_DOPPLER`` must then step by it at every dump. The filter runs on a state with zero measurement rows, so that
no update moves the rate state. The window read and the switch below are each made just after the filter status has
turned from not busy to busy, so that at least 1,900 cycles of the update remain. Bank 1 is written with 384.5 cycles per interval while an update runs, and the predicted
phase must still step by 256. A ``STATE_DATA`` read made while an update runs must wait for its end. A ``PRED_SELECT``
write of bank 1 is made while an update runs, and ``UPDATE_COUNT`` must have advanced when it is acknowledged. Bank 0 is
then overwritten at once. The rate state must have become its old value plus the FP32 of old minus new rate, -128.5, so
that the prediction plus the state stays 256, and the predicted phase must step by 384.5 from then on. The
acceleration state must still be +0, since both accelerations are equal.

Bank 0 of Ka is then given a rate of 100 cycles per interval and an acceleration of 0x40000000 (0.25 cycles per interval
squared), and bank 0 of X a rate of 2^24 + 1. With ``c_ka`` at 1024, ``c_x`` at 1 and both rate factors at 0, bank 0
is selected. The acceleration state must become the FP32 of the step, -0.25 (0xBE800000), or -2^30 (0xCE800000) if the
step is taken without the factor 2^-32. Over the next 14 Ka records the predicted phase, ``UPDATE_COUNT`` and both aid
words are read after each record. For every update whose start tag is a Ka record, whose next Ka dump comes more than 9
cycles before its selection cycle 1871 and the one after that later, the Ka aid word must be 1024 times the rate that
the predicted phase shows after that next dump. Every X aid word must be 0x01000000, because 2^24 + 1 is a tie that
rounds to even, and X must show ``DOPPLER_SATURATED``.

breaks
~~~~~~

With both channels locked, a Ka lane reset of 39 periods loses exactly 40 samples. Within 20 core cycles the Ka
exciter outputs are low, ``ACQUIRING`` and ``BREAK`` are set and one break is counted, the first record after it is
marked discontinuous, the locks return as given above, and the code phase after the new acquisition is that of the
signal, 40 samples further on. X stays locked and exact. An ``ACQUIRE`` command is then written while Ka is locked.
Carrier lock must hold, range lock must clear, the code phase must restart at 0 in one of the next two records, and
range lock must return 16 records after that with the code phase of the signal.

Ka is then fed a constant 128 with a carrier base of 2^29, an eighth of a cycle per sample, its carrier loop running
with a proportional shift of 0 and the integral path off, and a chip rate of 1. The mixer Q output sums to zero over
every interval of 800 samples, so the NCO word stays on its base unless a sample is read that was never written, and
``CHIP_PHASE`` counts the processed samples. Before the run the FIFO storage is filled with 0x155. Eight lane resets of
five periods are given 0.1 ns and 0.4 ns after and before a rising edge and a falling edge. After each the NCO word must
be on its base, and at the end the processed samples must lie within the losses allowed above, with one break per
reset and no overflow.

Last, the samples 0x000, 0x03F, 0x040, 0x000, 0x7C0, 0x03F, 0x7FF, 0x800, 0x001, 0xFFF, 0x555, 0xAAA, 0x0C3, 0xF3C,
0x2D2 and 0xD2D are sent first after a lane reset release, with the same carrier base and ``N = 1000``. The first NCO
word after the first dump must be the base plus 256 times the sum of the mixer Q outputs of these samples at phase
indices 0, 32, 64 and so on. A wrong order of the two halves, or a sample shift, gives another word, and the run then
says which.

The same set-up is then run twice with ``N = 7200`` on a pattern that repeats every eight samples: 0 at phase indices 0
and 128, -2048 at 32, 64 and 96, and 2047 at 160, 192 and 224, then with the two signs exchanged. The Q sum of an
interval passes 2^23 in magnitude, so the proportional term saturates, and the first NCO word must be 0x9FFFFFFF and
then 0xA0000000.

registers
~~~~~~~~~

Every address from 0x00 to 0xFF is read back to back after reset, with its exact acknowledge delay and its reset value,
except ``TIME_TAG``, ``COMMAND``, ``WINDOW_ADDRESS``, the filter ``CONTROL``, ``PRED_SELECT``, ``STATE_DATA`` and
``HISTORY_DATA``, whose values are checked elsewhere. ``STATUS`` bit 3 (``STARVED``) is left out.
``STATE_ADDR`` and ``HISTORY_ADDR`` must each have advanced by one after the two data reads. Two ``TIME_TAG`` reads in
back-to-back requests must differ by 4. Every address except those above is then written with random data and read
back: a read-write register returns the data under its field mask, a read-only register its previous value, an
address with no register 0, and ``CARRIER_WORD`` the base just written, as the channel is disabled.

The run then checks that ``COMMAND`` reads 0, that ``STATE_ADDR`` wraps from 0xFF to 0 over ``STATE_DATA`` writes and
that the words read back, that a ``HISTORY_DATA`` write is acknowledged in cycle 3 with no effect and leaves the
address, that ``HISTORY_ADDR`` wraps from 0x1FF to 0, that ``STOP`` reads 0, and that a ``PRED_SELECT`` write with
the filter idle takes 33 cycles and leaves it idle. With both channels running, ``INTEGRATION`` is changed from 300 to
200, and the record in progress must still cover 300 samples and every later one 200. Last, the Ka lane clock runs at
0.8 core periods for 300 cycles, after which ``OVERFLOW_COUNT`` must be above 0 and ``OVERFLOW`` set, clearing when 1 is
written while the count stays, and X must show no overflow.

dump_requests
~~~~~~~~~~~~~

This test checks the time tag that a record holds between its dump and its write. Both lanes run at exactly 1.25 core
periods and start on a core clock edge, so that every lane edge stays at least a sixteenth of a core period from a core
edge, the processed samples repeat every five core cycles, and dumps of a 100-sample interval come exactly 125 cycles
apart. One ``TIME_TAG`` read, which returns the tag of cycle 1 of its request, relates the bench's cycle count to the
time tag. From each record's tag the bench then places one request to act in the cycle after the next dump of that
band: a ``LOAD_PREDICTION`` write, which acts in cycle 2 of its request, or a ``PRED_SELECT`` write, whose
``prediction_switch`` pulse comes in cycle 3 while the filter is idle. Ka and X start half an interval apart. Each band
gives 20 records, and dumps 4 to 20 are aimed at, with 8 loads and 9 bank switches per band. Every record is checked
exactly in its count fields, and its time tag must equal the first tag plus 125 cycles per record. The ``COMMAND``
writes must be acknowledged after 3 cycles and the ``PRED_SELECT`` writes after 33.

In release 2.1 the held tag is clocked from the prediction gate, which opens for a dump, a ``LOAD_PREDICTION`` or a
bank switch, so a fault on its hold path shows only at such a request in the cycle after a dump. Copies of release
2.1's RTL with bit 1 or bit 3 of the Ka or X tag cleared at a tick without a dump fail the test (first errors at Ka
record 4 or 5 and X record 5), while releases 1.1, 1.2 and 2.1 pass at both grades' clocks. Every aimed request was
seen, by a probe kept out of the bench, to land in the cycle after its dump (17 of 17 per band, run d3). Bit 27 of the tag is
never set in a run this short, so a fault on it still passes.

stream
~~~~~~

``rec_ready`` is held low while both channels write a record every 16 samples for about 1,200 records per band. Every
2,000 cycles ``RECORD_STATUS`` must show at most 512 unsent records, exactly 512 once records are lost, and a write slot
equal to the lost plus unsent records, or one more where the stream holds a record already fetched. Each band must lose
more than 512 records. With the channels disabled and ``rec_ready`` high, each band must deliver the fetched record,
which is its first, then exactly 512 more, the oldest kept first with the sequence number that follows the lost ones and
the rest in order. The window must show the newest and the oldest slot exactly as they were sent, a ``WINDOW_ADDRESS``
write must take six cycles or more, ``RECORDS_LOST`` must take a written value, and no record may be left unsent. Both
channels then run again with ``rec_ready`` high half the time, and their records must be exact.

arithmetic
~~~~~~~~~~

Ka dumps with its lock threshold out of reach, so that no update applies a measurement. The state macro is loaded in
full, the filter is started, and it is stopped while its first update runs, so that exactly one update is made. The
state is ``x = (2^100, 3, 2^-149, -2.5, 2^24, 2^-100)`` with a transition matrix that gives one special case per row:

==== ====================== ================================================== ==========
Row  Products               Case                                               Result
==== ====================== ================================================== ==========
0    ``-2^-30 x5``          below 2^-126, a zero with the sign of the result   0x80000000
1    ``2^100 x0``           past 2^128, an infinity                            0x7F800000
2    ``2^100 x2``           subnormal input read as zero                       0x00000000
3    ``inf x2``             zero times infinity                                0x7FC00000
4    ``inf x1 + inf x3``    infinities of opposite sign                        0x7FC00000
5    ``x4 + 2^100 x5``      2^24 + 1 rounded to even                           0x4B800000
==== ====================== ================================================== ==========

The state read back through the window and the history record of the update must hold these words, and the aid words
must be 0x7FFFFFFF and 0x80000000 for aid factors of 1 and -1 on an infinite rate. Five more single updates with an
identity transition matrix must leave the rate state as loaded and convert 2.5, 3.5, 3e9, NaN and -2.5 into aid words
of 2, 4, 0x7FFFFFFF, 0 and -2 for the Ka factor of 1, and the negated words for the X factor of -1.

carry
~~~~~

The time tag reaches bit 27 only after 2^27 core cycles (1.8 s), so the run starts the counter close to it. At the
falling edge of ``core_clk`` in cycle 100 after the core reset, counted by the record stream receiver, ``probe_tb``
writes 0x07FFE800 into ``time_tag`` of ``u_registers``. The counter then reaches 0x08000000 6,144 cycles later, near
the 16th record of each band. The first dump comes about 400 cycles after the write, so every record carries a
preloaded tag. The receiver's check that a tag lies before the present cycle is moved by the amount that the write
added.

Both channels run with their loops off and ``N = 300``, and every field of 30 records per band is checked as in
Expected records. Each tag must exceed the previous one of its band by ``N`` lane periods in core periods (375 at
60 MHz), within two cycles. Each band must show a tag below 2^27 followed by one at or above it. A run without the
write fails that last check.

Sample format runs
------------------

Release 1.2 adds the lane sample format, set by ``FALLING_START`` and ``UPPER_SECOND`` in each channel's ``CONTROL``.
The release is built from a copy of the checkout with the patches of ``eco/`` applied, and its bench comes from
``eco/lane_format_bench.patch``. That patch keeps every test above and adds the tests below. Since release 2.2 the
``bench`` entry of the patched ``design.json`` holds every test of both kinds in twelve runs, so the patched bench
reaches the coverage and mutant bars on its own and runs whole at gate level. Before release 2.2 it listed only the
nine runs of the new tests, and the configurations of releases 1.2, 2.0 and 2.1 ran the checkout's twelve runs as an
extra bench, which the release bars do not count and the gate-level runs do not take. The model cases that the runs
replay are written into the copy when it is built, so the model run takes their folder from ``+case_folder``, which
the build points at the copy.

The lane driver carries its samples in any of the four formats. In a falling-start format the rising half of the first
word and the falling half of the last word of a burst carry a filler half, and a burst ends with one more lane cycle
so that its last sample is written. When the driver leaves a falling-start format while a sample is open, it closes
that sample with one word whose falling half is the filler. Every sample on the lane thus keeps its place in the
count, whichever of the neighbouring words a change of format in the channel meets. The driver can also stretch one
low phase of its clock, to place its next rising edge at a given phase of the core clock, and put the filler in the
rising half of the word on a given edge. Since release 2.2 it can also shorten the one lane cycle that ends at a given
rising edge, stop its clock after a given word, high after the word's rising half or low after its falling half, and
restart it, with or without a lane reset release a quarter period before the first rising edge.

Several runs read the formed samples themselves through the carrier loop, as the breaks run does: a carrier base of
2^29, a proportional shift of 0 with the integral path off, so that the first NCO word after a dump is the base plus 256
times the Q sum of the interval, and a chip rate of 1, so that ``CHIP_PHASE`` counts the processed samples. The bench
forms the expected samples from the words sent by the rules of the sample format, word by word with the ``CONTROL``
bits that apply to each.

The runs of release 1.2 since release 2.2:

=============== ========================================================================= ===============================
Run             Plusargs                                                                  Tests
=============== ========================================================================= ===============================
format workload ``+test=format_workload``                                                 the workload once in each
                                                                                          format on each channel
format capacity ``+test=format_capacity +ka_ns=13.888 +x_ns=13.888``                      both lanes at 72 MHz in the two
                                                                                          falling-start formats
model           ``+test=model +case_folder=@SOURCE@/tests/cases``                         replay of the four cases of
                ``+cases=model_channels,model_range,model_r1,model_filter,``              release 1.1 and the three
                ``model_format_a,model_format_b,model_format_c``                          format cases (releases 1.3
                                                                                          and 2.3 add ``model_loops``)
formats         ``+test=formats,registers,dump_requests``                                 formats, registers,
                                                                                          dump_requests
format locked   ``+test=format_locked,review``                                            format_locked, review
format resets   ``+test=format_resets,resets``                                            format_resets, resets
resets          ``+test=resets,format_resets``                                            resets, format_resets, from a
                ``+verilator+rand+reset+2 +verilator+seed+12``                            random start state
lane phases     ``+test=lane_phases,phases,held_half``                                    lane_phases, phases, held_half
lane phases     ``+test=lane_phases,held_half +ka_ns=13.888 +x_ns=13.888``                lane_phases, held_half, lanes
                                                                                          at 72 MHz
banks           ``+test=banks``                                                           banks
breaks          ``+test=breaks,lane_stops``                                               breaks, lane_stops
stream          ``+test=stream,arithmetic``                                               stream, arithmetic
=============== ========================================================================= ===============================

The model cases are written on three lines here and stand as one plusarg in ``design.json``. The workload and capacity
tests of release 1.1 are left out, because ``format_workload`` and ``format_capacity`` run the same task in every
format, the first of them in release 1.1's format on Ka. The tests of release 1.2 before release 2.2:

============== ================================================================ ==========================================
Test           Plusargs until release 2.2                                       Contents
============== ================================================================ ==========================================
format         ``+test=format_workload``                                        the workload once in each format on each
workload                                                                        channel
format         ``+test=format_capacity +ka_ns=13.888 +x_ns=13.888``             both lanes at 72 MHz in the two
capacity                                                                        falling-start formats, no sample lost
format model   ``+test=model +case_folder=@SOURCE@/tests/cases``                replay of the three format cases of the
               ``+cases=model_format_a,model_format_b,model_format_c``          model
formats        ``+test=formats``                                                ``CONTROL`` read back, changes of format
                                                                                and of ``ENABLE`` timed against the words
format locked  ``+test=format_locked``                                          changes of format with both channels
                                                                                range locked
format resets  ``+test=format_resets``                                          lane resets, core resets and all resets
                                                                                together in the falling-start formats
format resets  ``+test=format_resets``                                          the same from a random start state
               ``+verilator+rand+reset+2 +verilator+seed+12``
lane phases    ``+test=lane_phases``                                            a lane reset at 20 phases of the core
                                                                                clock, both falling-start formats, both
                                                                                lanes at 60 MHz
lane phases    ``+test=lane_phases +ka_ns=13.888 +x_ns=13.888``                 the same at 72 MHz
============== ================================================================ ==========================================

``@SOURCE@`` stands for the folder of the patched copy, which the build puts in its place.

format_workload
~~~~~~~~~~~~~~~

The workload run is made four times, each from a core reset. Ka takes the four formats in turn, with its loops off and
every field of its records, its chip output and its processed samples checked as in the workload run. X runs with both
loops and the filter as in the workload run, one format further on, so that each channel sees each format. The run
prints the sample rate of each channel in each format and ``FIGURE channel_msps``, the lowest of the eight.

format_capacity
~~~~~~~~~~~~~~~

The capacity run with Ka in the falling-start format with bits 11:6 first and X in the falling-start format with bits
11:6 second. Every field of every record of both channels, both chip outputs and the processed samples of both are
checked, and ``OVERFLOW_COUNT`` must stay 0. The run prints ``FIGURE capacity_msps``.

formats
~~~~~~~

All 64 values of ``CONTROL`` bits 5:0 are written to each channel and must read back exactly, with bits 31:6 at 0,
each access acknowledged in cycle 3.

A word written on a lane clock edge is presented after the fourth core clock edge that follows, so the bench can place
the request of a ``CONTROL`` write in the cycle in which a given word is presented, or in the cycle before. It takes
only lane edges at least 2 ns from a core clock edge. For each of eight changes, from each format to the other start
edge and to the other order of the halves, a channel is started in the old format from a lane reset release with 40
random words and then zeros, and the write of the new format is placed against the 13th word or a later one, once in
each of the two cycles. The first NCO word after the first dump of 256 samples must give the Q sum of the samples that
the rules form when the met word takes the old format in the first case and the new one in the second. Only a word at
which the two cases give different sums is met, so that a write that acts one cycle early or late is seen. Once the lane has stopped, ``CHIP_PHASE`` must equal the words sent less
one for the start in a falling-start format and one for a change from rising to falling start. The changes alternate
between the channels.

``ENABLE`` is then cleared and set again by two writes placed in the same way, in each format and in both cycles, with
56 random words. Only the words from the first one presented with ``ENABLE`` at 1 count, and in a falling-start format
the first of them forms no sample.

format_locked
~~~~~~~~~~~~~

Both channels are brought to range lock, Ka in the falling-start format with bits 11:6 first and X in the rising-start
format with bits 11:6 second. Once range lock is reached, the correlator banks' clocks are gated off. The run first
writes ``CONTROL`` again with the same format, then changes the format of both channels four times, ten records apart,
so that each channel passes through every format and every kind of change. The lane driver follows each write as it is
acknowledged, so the words in flight are formed in the wrong format. Every record must be exact, the lock outputs must
stay high in every cycle, ``BREAK_COUNT`` must stay 0, and at the end the processed samples must equal those sent. A
frozen format bit or held half would turn the carrier by a quarter of a cycle or scramble the samples, and the carrier
lock would fall within eight records.

format_resets
~~~~~~~~~~~~~

Ka runs in the falling-start format with bits 11:6 first and X in the one with bits 11:6 second, from a core reset with
the lane clocks stopped. ``CONTROL`` must read 0 after the power-up reset. Once both channels are range locked, six
lane resets of four lane periods, the minimum, are given at random points, the first on Ka and the second on X, each
with a channel register read in the first cycle after the reset, and the rest on a random lane. Each has the checks of
the resets run, and each loses one sample more than in a rising-start format. Once the lanes stop, the processed
samples of each channel must equal those sent less those lost.

A core reset of four core periods with the lane clocks stopped follows, with every reset value checked and six exact
records after it. Then a core reset of 67 ns, the minimum, in mid-traffic at a random point of a core cycle, with a
``CONTROL`` write of the format in the first cycle after it. ``CONTROL`` must read back the written format, and the
channels are configured and enabled by a write placed against a word, as in the formats run, while their lanes go on.
The first four records must be exact in their count fields, and the processed samples must equal the words presented
after the enabling write, less one in a falling-start format. Last, the core reset and both lane resets are given
together at their minimum lengths, and both channels must reach range lock again with exact records.

lane_phases
~~~~~~~~~~~

For each lane and each falling-start format, the lane carries the constant sample 128 with the filler 0x15. The
channel runs with ``N = 64`` and restarts at each step from a lane reset release, so that every step is checked on its
own. After 40 words the next rising edge of the lane clock is moved to a phase of ``k / 20`` of a core period after a
core clock edge, for ``k`` from 0 to 19, and a lane reset of four lane periods starts 0.375 lane periods after that
edge. Its start therefore passes through a whole core clock period in steps of 0.67 ns. The rising half of the first
word written after the reset is the filler, so a sample that joined the held half with it would read 0x095 or 0x540
and move the NCO word. After 150 more words the lane stops and:

* ``CHIP_PHASE`` must equal the words sent less the five lost to the reset and less two, for the first word after the
  release and the first word after the reset,
* the NCO word must be on its base,
* ``BREAK_COUNT`` must have advanced by one,
* every record must be exact in its count fields, exactly one must be marked discontinuous, none before the reset, and
  no record may come beyond the samples formed.

The second run does the same with both lanes at 72 MHz, where the first word after the reset comes closest to the
break.

lane_stops
~~~~~~~~~~

Added in release 2.2 for finding L2. In each of the four formats, one lane clock stops for 100 core cycles and restarts
without a lane reset while its channel stays enabled, once high after the rising half of a word, which splits the word
across the stop, and once low after a whole word. Fixed halves (0x15, 0x2A, 0x33) are sent around the stop and random
words elsewhere. The first NCO word after a dump of ``N = 256`` must give the Q sum of the samples formed as if the
clock had run on, so that a half joined across the stop in the wrong place moves it. ``CHIP_PHASE`` must equal the
words sent, less one in a falling-start format, and ``BREAK_COUNT`` must advance by exactly one, because the stop is a
break by empty cycles, which must not drop the held half. A last case holds a lane reset across a stop, in the
falling-start format with bits 11:6 second: the held half must be dropped, so that no sample joins halves from both
sides, the NCO word, the processed samples and ``BREAK_COUNT`` are checked, and the first record must be marked.

held_half
~~~~~~~~~

Added in release 2.2. For each lane and each falling-start format, the lane reset of ``lane_phases`` is given with
``N = 256``, and the lane cycle that ends at the edge that toggles the break is cut to half a core period. The edge
that writes the last word before the reset is swept over eight phases of the core period, at ``(k + 0.5) / 8`` of it.
In the four steps where both edges of the short cycle fall in one core period, the last word is presented in the cycle
after the ``lane_break`` pulse. By the specification it still forms its sample from the held half, and its own falling
half is not kept. A flag cleared one cycle early would instead form no sample from it and join its falling half with
the filler rising half of the first word after the reset (0x095 or 0x540), which moves the NCO word. The processed
samples, the NCO word after the one dump (on its base), ``BREAK_COUNT`` and the one marked record are checked at every
step.

``make held-half-fails`` runs ``+test=held_half`` on release 1.2's patched sources, where it must pass, and on a copy
in the build folder whose clear condition takes ``lane_break`` in place of ``break_delayed`` by ``sed``, where it must
fail by the NCO word. It fails there in 16 of the 32 steps, the four of each sweep in which both edges fall in one core
period, with the NCO word at 0x20000E00 (Q sum 14, sample 0x095) or 0x20035700 (0x540) instead of 0x20000000 (run d4).

Results of the sample format runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs were made on the RTL of release 1.1 with ``eco/lane_format_rtl.patch`` applied (``RANGE_CORRELATORS`` at
42), with the model and bench patches and the cases written by the patched model, built by Verilator 5.046 with
``--binary --timing`` and the cell models as above, from the repository root with ``+period_ns=13.333`` last. The
time is the wall time of the run.

=================== ================ ========= ========= ======================
Run                 Result           Simulated Time (s)  Figure
=================== ================ ========= ========= ======================
format workload     pass             1 ms      0.9       channel_msps 60.0015
format capacity     pass             178 us    0.1       capacity_msps 72.0046
format model        pass             583 us    0.5
formats             pass             169 us    0.1
format locked       pass             403 us    0.3
format resets       pass             544 us    0.3
format resets       pass             554 us    0.3
(random)
lane phases         pass             440 us    0.2
lane phases 72 MHz  pass             397 us    0.2
=================== ================ ========= ========= ======================

The nine runs take 2.9 s together. Every run also passes from random starts with seeds 1 to 11 and 13, and from a
start of all ones, on a build with plain models of the mux and clock gate cells. The twelve runs of the checkout's bench pass
on the same patched RTL in 4.2 s, and so do the twelve runs of release 1.1 kept in the patched bench.

Each run was also made on copies of the patched RTL with one fault put in by hand. The table lists the runs that
failed:

=============================================================== =========================================================
Fault in ``channel``                                            Runs that fail
=============================================================== =========================================================
``half_held`` not cleared after a ``lane_break`` pulse          format resets (both), lane phases (both)
``half_held`` cleared in the ``lane_break`` cycle itself        none until release 2.2, see below; held half since
``UPPER_SECOND`` taken inverted in a falling-start format       all nine
``CONTROL`` bits 5:4 not read back                              format model, formats, format locked, format resets
                                                                (both)
``half_held`` not cleared while ``ENABLE`` is 0                 formats, format resets (both)
``held_half`` loaded only while ``half_held`` is 0              all but lane phases (both), whose samples are all equal
=============================================================== =========================================================

A zero-delay simulation never catches a synchronizer in transition, so the last word before a lane reset is presented
at the latest in the cycle of the ``lane_break`` pulse, never in the cycle after it. A flag cleared one cycle early
therefore gives the same samples at every phase of the sweep, and no run of release 1.2 could tell it from the
specified one. Release 2.2's ``held_half`` test presents the last word in the cycle after the pulse by a lane cycle
shorter than a core period, and fails on that fault.

Requirements of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ ================== ==================================================
Item                                             Run                Check
================================================ ================== ==================================================
workload in each format                          format workload    ``FIGURE channel_msps``, exact records
capacity at 72 Msps in a falling-start format    format capacity    ``FIGURE capacity_msps``, processed samples
change of format while enabled, both directions  formats, format    NCO word, processed samples, exact records, locks
and ``UPPER_SECOND`` alone, ``ENABLE`` toggled   locked
core reset alone in mid-traffic, ``CONTROL`` in  format resets      ``CONTROL`` read back, processed samples
the first cycle after
resets at minimum length from a random start     format resets      the whole run from a random start state
                                                 (random)
E3 lane reset alone at each phase                lane phases        processed samples, NCO word, records
E5 new flops after range lock                    format locked,     exact records and locks after every change
                                                 format workload
================================================ ================== ==================================================

Not tested in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The samples formed across a stop of the lane clock in a falling-start format, one or two according to the level at
  which the clock stops. Every run stops a lane only with its channel disabled or before a reset. Release 2.2's
  ``lane_stops`` test covers them.
* The last word before a lane reset presented in the cycle after the ``lane_break`` pulse, which needs a synchronizer
  in transition (see the fault table above). Release 2.2's ``held_half`` test produces it with a short lane cycle
  instead, as a synchronizer in transition would, but the transition itself is still never simulated.
* A ``CONTROL`` write that keeps the format is made only in the format locked run, where a dropped half would show as
  a lost carrier lock and a wrong sample count, not as a wrong sample.
* The model forms samples in one format per case, so changes of format, ``ENABLE`` toggles and lane resets are held
  to the bench's own reading of the rules and not to the model.

Runs of the 90 MHz grade
------------------------

The grade runs the bench of release 1.2 unchanged, with every functional clock 1.2 times faster.
Its design file is written by ``scripts/grade_design.py`` from that of release 1.2's patched
sources (``make RELEASE=2.0 design-file``), and keeps every run of release 1.2's list. Each run
gets ``+period_ns=11.111`` and both lanes at 13.888 ns, ahead of its own plusargs, since the bench
takes the first lane period that it finds. The two runs that drove the lanes at 96% of the core
rate in release 1.2 (``format_capacity`` and the second ``lane_phases``, 13.888 ns against
13.333 ns) keep that ratio with lanes at 11.574 ns, the capacity of 86.4 Msps. Until release 2.2 the
release 1.1 bench was an extra bench of the grade's configuration with its twelve runs given the
same way, its capacity run at 11.574 ns, and the two lists are side by side in the run record
*90 MHz grade: layout*. Since release 2.2 the grade's list is release 1.2's twelve runs alone, written
by the same script, and ``make RELEASE=2.0 design-file`` writes both lists side by side into
``run_lists.rst`` of the grade's build folder.

The limits hold ``bench_channel_msps`` at 71.96 or more and ``bench_capacity_msps`` at 86.28 or
more. On the grade's RTL the runs passed with 72.0045 and 86.3975 (run b1, the sign-off command with ``--only lock,design,bench``).

The four-state reset check and the scan shift simulation keep their fixed clocks (13.333 ns core,
16.666 ns and 16.202 ns lanes, 40 ns scan clock). The first counts cycles from the reset release
and the second shifts on the scan clock alone, so neither outcome depends on the functional
period. Both run on the grade's netlists.

Runs of release 2.1
-------------------

Release 2.1 runs the locked bench of release 1.2 on its own patched sources with the grade's run
lists, unchanged, so the workload whose power is measured is the grade's. Its design file is
written by the same script from the sources with both patches (``make RELEASE=2.1 design-file``).
On the patched RTL the bench passed with 72.004 and 86.397 Msps, as in release 2.0, and the sign-off
coverage and mutant checks gave these figures against release 2.0's (run w0):

=============================== ================ ================
Figure                          Release 2.0 (w0) Release 2.1
=============================== ================ ================
lines covered                   99.78%           99.79%
branches covered                99.43%           99.11%
mutants caught, all             96.7% (29 of 30) 90.0% (27 of 30)
mutants caught, control         95.0% (19 of 20) 100% (20 of 20)
=============================== ================ ================

The bench is locked, so each of the three survivors of release 2.1 (numbers 1, 5 and 24 of the
mutant check, run m1) is answered outside it. ``make survivors`` reruns the three answers on the patched
sources of release 2.1, whatever ``RELEASE`` names, each with its failing case.

============================================== ====================== ===========================================
Mutant (as the sign-off check changes it)      Answer                 Rests on
============================================== ====================== ===========================================
``history_step < 3'd6`` stuck at 1 in the      changes no output,     ``make survivor-proofs`` (task
filter's history copy (``nav_filter.sv``       proved                 ``history``), the readers of the read
line 354, the ``$lt`` output that feeds                               register listed below, and the FMA
``state_enable``)                                                     pipeline taking each operation whole
bit 27 of Ka ``tag_at_dump`` stuck at 0        caught by the tag      ``make survivor-tag``: the carry run with
(``observables.sv`` line 341, input A of the   probe run, and listed  a ``LOAD_PREDICTION`` aimed at the cycle
register's load ``$mux``, so the bit is        as a miss below        after each Ka dump
cleared at a tick without a dump)
``write`` stuck at 0 in ``!write`` of the read changes no output,     ``make survivor-proofs`` (task
flag of ``sram_256x32`` (line 44), so the      proved                 ``read_flag``), on the same grounds as the
read register loads after a write                                     first
============================================== ====================== ===========================================

The first and third mutants touch only the state macro's read register. The first adds two reads (words
6 and 7, which hold no state) at the end of the history copy, and the third loads the register in the
cycle after each write. The register's word is taken in exactly three places, the FMA operands ``a``,
``b`` and ``c``, the history write data in steps 2 to 7 and the ``STATE_DATA`` window read, and in each
place it was loaded from a read made two cycles before. ``tb/formal/read_register_proof.sv`` holds the
filter of release 2.1 with its free macro words, its real FMA and every input free, from a reset, with
``scan_en`` at 0. Beside it runs a copy of the read register as the mutant makes it, loading the macro's
word wherever the mutant would, and operand registers fed from that copy. The proof (SymbiYosys, PDR)
shows the copy equal to the filter's word at every FMA start (``fma_in_valid``), at every history write
from step 2 on and at every window read capture. Operands of a cycle without a start can differ, but
the FMA takes each stage from the one before, so a result depends only on the operands of its own
start, and the filter writes a result only where ``write_valid`` is set, which the design's own check
ties to the FMA's valid. The same proof also proves that check. The mutant is stated in the proof as the same one-line change, not read from a copy of
the RTL.

Each proof also runs on a fault that drops a read, and must fail there: the history mutant with the
window read of the state macro dropped (``history_fails``), and a read flag that never loads
(``read_flag_fails``). Both fail at the first window read capture, in steps 8 and 7 of the proof's
clock. A fault inside the history copy itself is not used, because the copy follows an update of about
1,900 cycles, far deeper than the prover reaches.

The tag mutant changes an output. Release 2.1 clocks ``tag_at_dump`` from the prediction gate, which
opens for a dump, a ``LOAD_PREDICTION`` or a bank switch, so the mutant clears bit 27 only when one of
the last two falls in the cycle after a Ka dump, before the record is written two cycles after the
dump. The record then carries the time tag less 2^27. In releases 1.1 and 2.0 the register ran on the
core clock, and the carry run alone caught the mutant. On release 2.1 the carry run passes with the
mutant in place (run m2), so ``tb/probes/tag_hold_tb.sv`` adds to it a ``LOAD_PREDICTION`` write aimed
at the cycle after each of ten Ka dumps past the carry into bit 27. On release 2.1 it passes with four
loads in that cycle, and on a copy with the mutant applied by ``sed`` it fails at Ka records 19, 22, 25
and 28, the first with the tag 0x000003EB after 0x08000274 (run m3).

========================= ====================== ========== ===============================================
Target                    Run                    Time       Result
========================= ====================== ========== ===============================================
``survivor-tag``          tag probe, release 2.1 8 s (both) pass, 11 loads, 4 in the cycle after a dump
\                         tag probe, mutant                 fails, Ka records 19, 22, 25 and 28
``survivor-proofs``       ``history``            76 s       pass
\                         ``read_flag``          75 s       pass
\                         ``history_fails``      4 s        fails, step 8
\                         ``read_flag_fails``    4 s        fails, step 7
========================= ====================== ========== ===============================================

These answers have limits. The sign-off command counts all three as survivors, since it runs neither the
probe nor the proofs. The proofs cover the filter alone, with free macro words and the latch model of
the gate cell, and name its internal signals. The probe places its loads from inside the design and
checks the tags only through the stream receiver and the carry run's spacing. A comparison of two whole
copies of the filter was tried first and gave no answer (run m4, ``runs/survivors.rst``).

Misses for the next testbench release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A ``LOAD_PREDICTION`` or a bank switch in the cycle after a Ka or X dump, with the time tag at 2^27 or
  more, and the record of that dump checked. The locked bench never placed either request in that cycle,
  and its runs never reach bit 27 of the time tag from the pins (2^27 cycles are 1.49 s at 90 MHz), so
  the tag mutant of release 2.1 survives it. Release 2.2's ``dump_requests`` test places both requests
  after dumps of both bands and checks each record's tag, so a fault on the lower bits of the held tag
  fails it. Bit 27 is still out of reach of a run of this length, so the mutant on bit 27 stays a
  survivor of the sign-off count, answered by ``make survivor-tag``.

Four more checks cover the clock gates. ``make macro-shift`` preloads all eight macros of the
placed netlist, shifts pseudo-random data through every chain for 4,000 cycles with ``scan_en``
high, counts at each macro's pins the clock edges at which ``csb0`` is low or unknown, and reads
every word back; it must pass on release 2.1 and fail on release 1.1, whose wrappers select the
macros in shift (``make macro-shift-fails``: 3,534 of 3,840 words changed). Run k1 tried the probe
first on release 2.0's placed netlist, where 3,590 words changed and 23,658 clock edges found csb0 low or unknown,
and on a copy of it with each ``csb0`` held high by ``scan_en``, where none did. ``make
equivalence-releases`` and ``make macro-gate-proof`` compare release 2.1 with release 2.0, as
described below. ``make power-breakdown`` gives the power by class, unit and clock gate from a
sign-off run.

Comparison with release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make equivalence-releases`` compares release 2.0's RTL with release 2.1's synthesized netlist,
once that netlist is proved equal to its own RTL under the same settings. The comparison is made
in the functional mode with ``scan_en`` held low and ``core_rst_n`` held high, so every register
starts free, and each clock gate is taken as the enable of the registers behind it. Every macro is
a black box compared at its pins. Both of its clock pins are set aside, ``clk1`` because release
2.1 ties it low and ``clk0`` because the macro gate removes the edges of deselected cycles, the
differences named in the specification. ``csb0``, ``web0``, ``wmask0``, ``addr0`` and ``din0`` of
every macro and all outputs stay compare points, and any mismatch among them is a fault. ``make
equivalence-releases-fails`` must report a difference on a copy whose 512x32 wrappers tie ``csb1``
low.

With ``clk0`` set aside the comparison does not see the gate's enable, so ``make
macro-gate-proof`` proves it on release 2.1's patched sources (``tb/formal/macro_gate.sby``). For
``sram_512x32`` and ``sram_256x32``, at every rising edge of the core clock at which ``csb0`` is
low, ``clk0`` must be low before the edge and high until the clock falls, with the wrapper's
inputs, ``scan_en`` among them, free in every step. The target also elaborates the patched RTL
with its hierarchy and requires every macro of ``cittern_nav`` to be the ``macro`` of one of these
wrappers with its ``clk0`` on the wrapper's own ``macro_gate``, seven ``sram_512x32`` and one
``sram_256x32`` in all (``scripts/macro_gates.py``). ``make macro-gate-proof-fails`` requires the
proof to fail on a copy whose gates open for writes alone and the listing to fail on a copy whose
``sram_256x32`` takes ``clk0`` from ``clk``.

Together they show that every edge at which release 2.0 reads or writes a macro also reaches it in
release 2.1, with the same port 0 inputs. Both rest on the following, which neither of them
checks:

* the latch model of the gate cell in ``tb/formal/formal_models.sv``, which stands for the kit's
  cell;
* the timing of each gate enable, a path class of the timing report, since the proof takes the
  enable as settled before the edge;
* a macro's behaviour on a deselected edge, which rests on its model and the bench. Release 2.0
  clocks the macro in those cycles with ``csb0`` high and release 2.1 does not, and both are taken
  to leave its contents and read data unchanged.

=============================== ============================================================= ======
Target (run)                    Result                                                        Time
=============================== ============================================================= ======
equivalence-releases (q4)       613 points of release 2.1 equal to its RTL, 546 points equal  55 s
                                to release 2.0
equivalence-releases-fails (q5) a difference (exit 1) on the seven ``csb1`` pins              33 s
macro-gate-proof (q6)           eight macros listed behind their gates, both proofs pass      11 s
macro-gate-proof-fails (q7)     both proofs fail at the first edge, the listing is refused    4 s
=============================== ============================================================= ======

The runs used 3 threads and are described in ``runs/equivalence_releases.rst``.

Runs of release 2.2
-------------------

Until release 2.2 the configurations of releases 1.2, 2.0 and 2.1 ran release 1.2's nine runs as their own bench and
the twelve runs of release 1.1 as an extra bench. Coverage and mutants counted both, but the release bars count the
own bench alone, and the gate-level runs took only the nine. On their own, the nine runs reached 88.9% of the branches
(88.3% on release 2.1) and caught 63.3% of the mutants, 50.0% in control logic. Release 2.2 puts every test into the
own bench of each configuration, in twelve runs, by running several tests in one run (see Runs above). The lists are
release 1.1's twelve runs with ``dump_requests`` added to the registers run, and release 1.2's twelve runs given in
Sample format runs, which ``scripts/grade_design.py`` gives the clocks of the 90 MHz grade for releases 2.0 and 2.1.
The sign-off configurations of releases 1.2, 2.0 and 2.1 carry no extra bench, and ``make signoff`` runs the sign-off
command with the release bars (``--release``).

=================================== ============================== ============================== ==============================
Figure                              Release 1.1                    Release 1.2 and 2.0            Release 2.1
=================================== ============================== ============================== ==============================
runs of the own bench               12 of 12                       9, now 12                      9, now 12
lines, own bench                    99.78% to 99.78%               91.9% to 99.78%                92.1% to 99.79%
branches, own bench                 99.42% to 99.42%               88.9% to 99.43%                88.3% to 99.11%
mutants caught, own bench           96.7% to 96.7% (29 of 30)      63.3% to 96.7% (29 of 30)      63.3% to 90.0% (27 of 30)
control mutants caught, own bench   95.0% to 95.0% (19 of 20)      50.0% to 95.0% (19 of 20)      50.0% to 100% (20 of 20)
RTL simulation of all runs          4.4 s to 6.3 s                 4.4 s to 10.4 s                6.0 s to 12.9 s
=================================== ============================== ============================== ==============================

Each cell gives the figure before release 2.2 (the sign-off reports of r20, own bench alone) and after it (run r23,
with the release bars). Release 2.0 has the RTL of release 1.2 and the same mutant draw, and gave the same coverage and
mutant figures as release 1.2 before (run w0) and after (run d7, with the release bars); its runs took 3.4 s of RTL
simulation before and 10.8 s after. The gate-level check of every configuration now takes all twelve runs on both
netlists from four starts each, and passed in r23 and d7. The run record *Release 2.2: the testbench release* lists
these runs.

Release 2.2 added these tests, each to a run of release 1.2's list:

================================================ ================== ==================================================
Item                                             Test (run)         Check
================================================ ================== ==================================================
L2 lane clock stop without a lane reset, each    lane_stops         NCO word from the Q sum of the samples formed
format, stopped high and low                     (breaks)           across the stop, processed samples, one break
L2 lane reset held across a stop                 lane_stops         held half dropped, first record marked
                                                 (breaks)
held half dropped in the cycle after the break,  held_half (lane    NCO word on its base, processed samples, one
not in the break cycle                           phases, both)      marked record; ``make held-half-fails``
requests in the cycle after a dump, held tag     dump_requests      exact records with their time tags on the dump
                                                 (formats, and      spacing
                                                 release 1.1's
                                                 registers run)
================================================ ================== ==================================================

The first gate-level runs of the merged lists (run d2) failed one run, ``resets,format_resets`` from a random start, on
releases 1.2 and 2.0 from random starts 1 and 3, and the same failure showed at RTL with seeds 1, 3, 4 and 5. When a
test ended while a record was on the stream, the receiver kept the cut-off frame, and the next test's power-up reset
then made it discard that test's first record as the rest of the cut-off one. The receiver now drops such a frame
between tests, and every run of releases 1.2, 2.0 and 2.1 passes at RTL from random starts with seeds 1 to 6 (run d5).

These limits remain:

* Only the first test of a run starts from a random or all-ones state. The later tests start from the state that the
  earlier ones leave, through a core reset.
* ``held_half`` gives the last word before a lane reset its late cycle with a lane cycle of half a core period. The
  specification's ordering argument assumes lane periods longer than the core period, so the test holds the channel to
  its rule list outside that range, and a synchronizer in transition, which would give the same cycle, is still never
  simulated.
* The mutant on bit 27 of the Ka held tag survives every configuration's count, since no run reaches bit 27 of the
  time tag; ``make survivor-tag`` answers it on release 2.1. The mutant on ``switch_late[6]`` survives the count of
  releases 1.1, 1.2 and 2.0 and is proved equivalent by ``make proofs``.

Runs of releases 1.3 and 2.3
----------------------------

Releases 1.3 and 2.3 fix four defects of the RTL, and their bench comes from ``eco/fixes_bench.patch`` on top of
release 1.2's. The patch corrects the bench's own chip function to the T4B code, which the lane driver modulates every
synthetic signal with and the workload counts the chip changes by, and adds one test for each defect to a run of
release 1.2's list. Release 2.3's list is written from release 1.3's by ``scripts/grade_design.py``, as for the
grade's earlier releases. The model patch ``eco/fixes_model.patch`` changes the model cases, so the model run replays
cases of the T4B code.

================================================ ================== ==================================================
Item                                             Test (run)         Check
================================================ ================== ==================================================
range code of the CCSDS recommendation, T4B      range_code         range lock at the received code phase, the code
                                                 (breaks)           phase of every record, ``RANGE_OFFSET``, 512 chips
                                                                    at ``exc_x_chip`` against the T4B chips
bank switch while every update ends in the       switch_wait        ``PRED_SELECT`` write acknowledged within 4203
cycle of a Ka dump                               (banks)            cycles, bank switched, the dump at the switch
                                                                    counted in ``SKIPPED_DUMPS``
stop requested in the cycle of the Ka dump that  stop_at_start      ``START`` reads 1 until the update ends,
starts an update                                 (stream)           ``AID_VALID`` until then, dumps counted,
                                                                    ``UPDATE_COUNT`` moves by one
named fields of ``CARRIER_GAIN`` and             gain_fields        0x00001F00 and 0x00001F1F read back on both
``CHIP_GAIN``                                    (formats)          channels
================================================ ================== ==================================================

``range_code`` follows the input of the defect on the X lane: a carrier at 0.2 cycles per sample, amplitude 1500, noise
of 10.1 rms, phase modulation of 1 rad peak by the T4B chips at 1/8 chip per sample, from a random code phase, with
``RANGE_INTERVAL`` 15, ``RANGE_THRESHOLD`` 0 and ``CONTROL`` 0x5. To keep the run near 73,000 core cycles, ``INTEGRATION``
is 1024 in place of 4096, with ``CARRIER_GAIN`` 0x1F08 and ``CARRIER_THRESHOLD`` 199680, which keep the loop gain per
interval and the lock level per sample. A pass then holds 2048 chips, and in 20,000 random code phases of a numerical
check of the two-pass search the received phase won by 50 chips at least. That check summed whole chips, as with the
chip phase aligned. The test runs without the chip loop, and its chip phase against the received chips follows from
its sample timing and was not measured. Near half a chip, a component can keep either neighbouring phase at any pass
length (specification, *Range acquisition*). The expected chips come from the component
sequences typed in ``tb/bench_pkg.sv`` and the recommendation's combination, and each is read near the middle of its
chip, at least three cycles from either end. ``switch_wait`` runs both lanes at exactly 1.25 core periods whatever its
plusargs, so that every four-kind update (4170 cycles, 139 Ka dumps of 30 cycles) ends in the cycle of a Ka dump at
both grades. ``stop_at_start`` aims writes of 0x0, 0x8 and 0x6 at the dump from the record tags, as ``dump_requests``
does, and the history record confirms the update's start cycle. Writes of 0x0 and 0x8 also clear both aid enables, so
``aid_active`` falls in the next cycle by its own rule, and the write of 0x6 checks that it stays high until the update
ends.

Each test failed on the sources of releases 1.2 and 2.1 and passed on those of releases 1.3 and 2.3 (run d8, at
13.333 ns and 11.111 ns):

============== ==========================================================================================
Test           Result on releases 1.2 and 2.1
============== ==========================================================================================
range_code     7 errors: range lock on a wrong offset, record code phases 497117 for 863133, 28 of 512
               chips differ
switch_wait    no ``reg_ack`` within 8407 cycles of the ``PRED_SELECT`` write
stop_at_start  12 errors: ``START`` read 0 at time tag 3082, before the update ended at 4990
gain_fields    4 errors: ``CARRIER_GAIN`` reads 0x00001FE0 after a write of 0x00001FE0
============== ==========================================================================================

A stop cannot meet a switch take, since a ``PRED_SELECT`` write holds the register port until its switch ends.

The model run of releases 1.3 and 2.3 also replays ``model_loops``, in which both channels run their carrier and chip
loops with real gains and chip rates off the received ones (the reference model's section on releases 1.3 and 2.3
gives its settings). Every record from the ninth on depends on the chip loop's correction, so a chip loop that never
runs, or that runs before carrier lock, changes the code phase or chip fraction of the records. The case adds about
1 s to the model run. Copies of release 1.3's RTL with the chip loop's ``carrier_lock`` input held by ``sed`` gave
(run d11):

================================ ==============================================================================
Copy                             Model run
================================ ==============================================================================
Ka input held at 0               fails, 49 of 57 Ka records and the ``CODE_PHASE`` and ``RANGE_OFFSET`` reads,
                                 the first at Ka record 9 (chip fraction 3 for 4)
X input held at 1                fails, X records 13, 29 and 33 (chip fraction one step low)
Ka input held at 1               passes
================================ ==============================================================================

The last copy passes because the Ka chip loop's terms over the four dumps before carrier lock move the chip phase by
far less than one step of the record's chip fraction, so on Ka the case checks the lock condition in one direction
only. The bench's check that the exciter outputs are low while the core reset is asserted starts at the core clock edge
after the one at which it first sees the reset, since the asynchronous clear and the check can fall in the same time
step.

With the release bars, release 2.3's own bench reached 99.79% of the lines and 99.11% of the branches and caught 27 of
30 mutants and 20 of 20 in control logic, and release 1.3's 99.78%, 99.43%, 29 of 30 and 19 of 20 (run r33, as
in r30 and r31). The model run catches the chip loop's ``carrier_lock`` term held at 0, which survived release 1.3's bench before
``model_loops`` (run r27), and release 1.3's survivors are bit 27 of the Ka held tag and ``switch_late[6]``, which
``make proofs`` proves equivalent. The RTL simulation of all runs took 25.1 s (release 2.3) and 18.9 s (release 1.3) in r33 against the limit of 40 s. The breaks
test acquires with passes of 16 intervals, since with eight it kept a wrong phase at gate level from one random start
of release 2.3 (run r24).

Probe runs
----------

``tb/probes/probe_tb.sv`` holds the bench as ``bench`` and makes the time tag write of the carry run.
``tb/probes/accel_step_check.sv`` is bound into ``cittern_nav`` and checks every cycle in which the filter takes
``ka_doppler_accel_step`` as operand b (``active``, slot 3 and source 8 in ``u_filter``). In those cycles a copy of the
Ka step register whose load condition ``switch_late[6]`` is inverted must hold the register's value. The check prints
the reads and the cycles in which the two differ. ``make probes`` runs carry, banks and model under ``probe_tb`` in
the simulator. Each must pass, and banks must read the step at least once.

``tb/probes/tag_hold_tb.sv`` holds ``probe_tb`` and places a ``LOAD_PREDICTION`` in the cycle after Ka dumps
during its carry run, for the tag mutant of release 2.1 (``make survivor-tag``).

The sign-off command runs none of these. Its bench may not reach inside the design, and its mutant runs use a
flattened copy of the design in which the internal names are lost.

Requirements and review findings
--------------------------------

================================================ ================== ==================================================
Item                                             Run                Check
================================================ ================== ==================================================
sustained workload, 60 Msps over 100 us or more  workload           ``FIGURE channel_msps``, exact records
20% capacity at 72 Msps, no sample lost          capacity           ``FIGURE capacity_msps``, processed samples
each reset alone in mid-traffic                  resets             outcomes of the core and both lane resets
access in the first cycle after each reset       resets             register reads after each reset
minimum lengths, alone and together              resets             four lane periods, four core periods, 67 ns
random start state                               resets (random)    the whole resets run
reset in each cycle of a transfer between clocks phases, breaks     register transfer, record beats, lane edges
no port accepts a transfer during reset          all                requester, receiver and exciter checks
R1 residual far from the epoch                   model              case ``model_r1``
R2 dumps during updates and in one cycle         review             same time tags, NCO words, latency assertion
R3 throughput and capacity                       workload, capacity both figures
R4 prediction written while updates run          banks              predicted phase steps unchanged
R5 lane reset and the core domain                resets, breaks     other band unaffected, sample counts
R6 core reset in each beat of a record           phases             discarded frames, realignment
R7 filter idle until started                     review             status, aid words, NCO words
R8 lane clock stopped in mid-track               review             locks and chip low, locks return
S1 short lane reset while locked                 breaks             break, discontinuity, new acquisition
S2 aid handover                                  review             NCO word unmoved at the handover
S3 estimate across a bank switch                 banks              rate state plus prediction
S4 lane reset near a clock edge                  breaks, phases     NCO word and sample counts
S5 switch acknowledged after the running update  banks              ``UPDATE_COUNT`` at the acknowledge
S6 order of the DDR halves                       breaks, model      first NCO word, replayed cases
FP32 rules of the filter                         arithmetic, model  special values, aid conversion, replayed cases
register port back-pressure, every register      registers          back-to-back reads and writes
record stream past 512 records lost              stream             counts, order and window
time tag across the carry into bit 27            carry (probe run)  tags of both bands, exact records
================================================ ================== ==================================================

Not tested
----------

These outcomes of the register tables are not tested, because the bench cannot place the two requests in one cycle
from the pins: a ``STATUS`` write of 1 in the cycle of the event that sets the bit, a ``RECORDS_LOST`` write in the
cycle in which a record is lost, a window read meeting a record write or a stream read of the same slot, and
``LOAD_PREDICTION``, ``prediction_switch`` or ``ACQUIRE`` in the cycle of a dump step, a bank register write or a step
4 boundary. ``RECORDS_LOST`` saturation at 0xFFFFFFFF would take far longer than the run time. A time tag with bit 27
set is reached only in the carry probe run, and tags above 0x08001408 and the wrap at 2^32 are not reached.
``DOPPLER_SATURATED`` is set only in the banks run, where the X Doppler residual falls below -2^23 cycles.

The filter outputs are compared with the reference model only in the replayed cases, in which the bank is selected
before the samples start. The banks run shows that the running prediction ignores a bank written during updates, but
does not compare the filter state after those updates with the model. The loop latency of 5 cycles is seen only
through the assertion of the design, since the NCO word is read through the register port.

A zero-delay simulation never catches a synchronizer in transition, so the cases in which a lane reset or a pointer
takes one more edge are not produced. The bench runs the default build with 42 range correlators only. Scan mode is
not exercised.

Questions on the specification
------------------------------

* The test case description does not say how the lanes start. The bench starts them from stopped clocks after the
  core reset, as the case files expect.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Until release 2.2, the sign-off configuration of release 1.2 (``signoff/cittern_nav_lane_format.toml``) took the patched
``design.json``, whose bench held the nine runs above, and the checkout's bench with its twelve runs as an extra bench.
Since release 2.2 it takes the patched bench of twelve runs alone, as described in Runs of release 2.2. In run r15 its
bench check passed the nine runs, and its coverage and mutant checks, which count both benches, gave 99.78% of the
lines, 99.43% of the branches and 96.7% and 95.0% of the mutants caught; the nine runs alone reach 88.9% of the
branches and catch 63.3% and 50.0% of the mutants. Its gate-level runs take the nine runs on the patched netlist and on
the ECO layout's netlist from four starts each. The unchanged bench was not run at gate level on the ECO netlist.

Results
-------

The runs were made on the RTL with ``RANGE_CORRELATORS`` at 42, built by Verilator 5.046 as the sign-off command builds
the bench, with ``+verilator+seed+1`` first and ``+period_ns=13.333`` last. Processor time is Verilator's own figure for
the run. The sign-off command's bench check passes 18 of 18 items with these runs, with ``bench_channel_msps`` 60.002
and ``bench_capacity_msps`` 72.005.

=================== ================ ========= ========= ======================
Run                 Result           Simulated CPU (s)   Figure
=================== ================ ========= ========= ======================
workload            pass             276 us    0.18      channel_msps 60.0015
capacity            pass             178 us    0.12      capacity_msps 72.0046
model               pass             1.0 ms    0.77
resets              pass             581 us    0.33
resets (random)     pass             581 us    0.36
phases              pass             142 us    0.08
review              pass             682 us    0.40
banks               pass             470 us    0.28
breaks              pass             866 us    0.48
registers           pass             87 us     0.05
stream              pass             454 us    0.25
arithmetic          pass             246 us    0.15
=================== ================ ========= ========= ======================

The twelve runs take about 3.4 s together. Every run also passes from random starts with seeds 1 to 10 and from a
start of all ones.

The probe runs and the proof were made on commit ``c99ea22`` by ``make probes proofs``, which took 50 s, nearly all of
it in the proof:

=================== ==================== ==========================================================================
Run                 Result               Figures
=================== ==================== ==========================================================================
carry               pass                 Ka tags 0x07FFE98E to 0x08001408, X tags 0x07FFE98D to 0x08001408
banks               pass                 3 step reads, 6 cycles with the inverted load different
model               pass                 2 step reads, 4 cycles with the inverted load different
proof               pass                 39 s
every cycle         fails, as it must    counterexample at step 18 of the proof's clock, cycle 9 of ``core_clk``
=================== ==================== ==========================================================================

The random start run first failed, and random starts with other seeds showed the same class of fault: Ka records with
``carrier_lock`` 0 and a late acquisition (seed 12), the first record marked discontinuous with no break (seeds 11 and
15), 24 samples more processed than were sent (seed 7), and the FMA pipeline assertion of ``nav_filter`` (seeds 7 and
22). A lane whose clock was stopped through the power-up reset kept unknown Gray pointers and toggles that the core side
read, and the FMA's valid pipeline behind the filter's idle clock gate was never cleared. Both were corrected in the
design, and the run passes since.

The banks run used to fail with seeds 64 and 78. It took the filter as busy from a status read made just before an
update ended, and then expected the next window read or bank switch to wait for that update. The run now waits for the
status to turn from not busy to busy, and passes with both seeds from zero and random starts.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

A sign-off run of the lock, design, bench, coverage and mutant checks on commit ``2b0ef57`` (three cores, 6 min 46 s)
catches 29 of 30 mutants over all modules and 19 of 20 in control logic, as the whole run r11 did. The same two survive
in both, because the check counts only the runs of its own bench, which sees the pins alone:

============================================== ===================================================================
Mutant                                         Answer
============================================== ===================================================================
``tag_at_dump[27]`` of Ka stuck at 0           caught by the carry probe run
``switch_late[6]`` inverted in the Ka          equivalent, proved by ``make proofs``
``doppler_accel_step`` register
============================================== ===================================================================

Applied by hand to a copy of the RTL, the first mutant fails the carry run at Ka record 17, whose time tag 0x000000FE
follows 0x07FFFF87. The receiver's order check, the spacing check and the carry check all report it, and X passes. The
RTL as it stands passes the run.

A bank switch raises ``prediction_switch`` in cycle ``w`` and ``switch_late[6]`` in cycle ``w + 6``, and the step
converter holds its result between outputs. With its load condition inverted, the register takes the converter
output in every cycle but ``w + 6``. It then holds the rate step in cycles ``w + 6`` and ``w + 7``, where the real
register holds the old and then the new acceleration step, and the same value as the real register in every other
cycle. The register feeds only the filter, which takes it as operand b in the switch sequence. Operand a takes the
seed or the state macro, and operand c has a 3-bit source, so neither can select it. The switch sequence starts on
``ka_prediction_step_valid`` in cycle ``w + 7``, so its reads come later.

``make proofs`` proves this with SymbiYosys (PDR) on the Ka ``observables`` and ``nav_filter``, joined as in
``cittern_nav``, with every other input free, the SRAM read data free, ``scan_en`` at 0 and a latch model of the clock
gate cell. In every cycle in which the filter takes operand b from source 8, a copy of the register with the inverted
load condition must equal the register. The proof passes in 39 s, together with the design's own assertions in those
modules. The same assertion checked in every cycle fails within nine core cycles, so the two values do differ and the
proof rests on the cycles of the reads. The mutant therefore changes no output. The sign-off check still lists it,
because its own proof did not finish within its time limit.

These answers have limits. At a release both mutants count as survivors, since the sign-off command runs neither the
probes nor the proof. The probes and the proof name internal signals (``time_tag`` of ``u_registers``,
``switch_late``, ``step_converted`` and ``doppler_accel_step`` of the Ka ``observables``, and ``active``, ``slot`` and
``frame_b_source`` of ``u_filter``), so a change of these names stops them with an error until they follow it. The
proof covers the Ka observables and the filter alone and rests on the latch model of the gate cell. Its clock
comes from an undriven wire marked as the global clock, and with the proof tools of this machine
each register on such a wire takes a free clock of its own, as was seen while the macro gate proof
was written. The toggle that makes the core clock then changes at free times, which widens the
behaviours that the proof covers, but the proof was not rerun with the clock as a port, as
``tb/formal/macro_gate_proof.sv`` has it. The carry run
holds each tag to the spacing of the records and to the present cycle, not to the dump cycle, which the pins do not
show.

Line coverage is 99.8% (1836 of 1840) and branch coverage 99.4% (863 of 868). These items are not reached:

================================== ===========================================================================
Item                               Reason
================================== ===========================================================================
``chip_loop`` term saturation,     needs ``|Dc|`` of 2^23 or more with carrier lock, about four locked intervals
both signs                         of more than 4,100 full-scale samples, which no run makes
``fp32_to_int`` saturation in the  no input reaches them, since exponents up to 157 give magnitudes of at most
last two arms                      0x7FFFFF80, and larger ones take the earlier saturating arm
``observables`` record write in a  needs a break in cycle ``d + 2`` of a dump, which the bench cannot place from
break cycle                        the pins
================================== ===========================================================================

Checks of the layout
--------------------

The sign-off command judges the layout. The project's own scripts measure only what it does not,
and each of them has a target that feeds it a bad input and must see it refused.

===================================== ============================== ==================================================
Check                                 Command (refusal test)         What it measures
===================================== ============================== ==================================================
floorplan and scan rules              ``make check-floorplan``       utilization, halos, pin sides, macro orientation,
                                      (``check-floorplan-fails``)    chains, routing layers, end gaps of the record column
scan shift                            ``make scan-shift``            a pattern shifted through each of the ten chains of
                                      (``scan-shift-fails``)         the placed netlist, with the lengths of the chain
                                                                     report
reset in four states                  ``make xcheck``                no control output unknown after reset, on the RTL
                                      (``xcheck-fails``)             and on the synthesized netlist
targets                               ``make targets``               the targets below, from the routed layout
                                      (``targets-fails``)
===================================== ============================== ==================================================

``make targets`` reads the routed database, extracts it with the kit's max rules for ss and min
rules for ff, and writes four reports under ``build/targets``. ``scripts/judge_targets.py`` holds
them to the limits in ``scripts/targets.toml`` and fails on a miss, on a missing report or section
and on any line that it cannot read.

==================== ================= ===============================================================================
Target               Limit             Figure
==================== ================= ===============================================================================
core clock insertion 3.5 ns at ss      latest arrival of the rising edge at a register or macro clock pin, at nominal
                                       delays (the derates of the constraints are timing margins and are set aside)
core clock skew      0.6 ns at ss      latest minus earliest of those arrivals
lane clock insertion 3.0 ns            latest arrival of either edge at a lane register, both corners
lane spread          0.6 ns            for the 12 capture flops of a lane, the spread of the data delay from the pin
                                       (d) minus the clock insertion (L), with the derates, both corners
Gray bus delay       10 ns             launch clock pin to the D pin of the first synchronizer stage, each bit
Gray bus skew        3 ns              spread over the bits of a bus of launch latency plus delay minus capture latency
outline              3:2, long edge    die height over width within 0.5% of 1.5
                     west
starting utilization 46%               synthesized cell and macro area over the core area, within 0.5 points
==================== ================= ===============================================================================

The core clock insertion and skew are judged at nominal delays. The 5% derates of the
constraints stand for on-chip variation between launch and capture paths, and sign-off already
applies them in every setup and hold check. A tree figure taken with them would count that margin
a second time and would not be the delay that the top level sees when it balances its own tree.
``build/targets/clock_stages.rpt`` gives both figures at ss and ff (the derated skew is the latest
late arrival minus the earliest early arrival) and the stage table of the latest and earliest
core sink at ss.

The lane report (``build/targets/lane_report.rpt``) is also handed to the top level. It lists
each capture flop with d, L, d - L and its remaining setup and hold slack at both corners.

Timing across a hierarchy does not apply to this block. It is built and signed off flat, as one
level, so sign-off already times every path from pin to pin.

Limits of the layout checks
---------------------------

The delay cells on the scan inputs of the lane clock muxes are derived by the flow from the
trees as built, in the shift stage and again in the shift ECO (``doc/floorplan.rst``), so a change
of the core insertion moves their count with it. The derivation takes nominal delays of the flow's
own extraction, and the sign-off clocks check judges the result at every corner.

The core tree's skew is 0.36 ns at nominal delays but 0.66 ns with the 5% derates of the
constraints, over the 0.6 ns of the specification read that way. The target is judged at nominal
delays for the reason given above, and the derated figure is listed as a weakness in the README.
