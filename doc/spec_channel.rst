Receive channel
---------------

A channel (``channel``, parameters ``BAND`` and ``RANGE_CORRELATORS``) takes the samples of one lane in the core clock
domain, tracks the residual carrier with a phase-locked loop and the range clock with a delay-locked loop, acquires the
CCSDS pseudo-noise ranging code, regenerates its chips and writes one observation record per integration interval. The
Ka channel has ``BAND`` = 0 and the X channel ``BAND`` = 1. The two are otherwise identical.

================================ ===========================================================================
Unit                             Function
================================ ===========================================================================
``carrier_nco``                  carrier phase, frequency and cycle count, one step per processed sample
``carrier_mixer``                sine and cosine tables and two multipliers
``carrier_correlators``          early, prompt and late I and Q accumulators and the integration counter
``carrier_loop``                 phase discriminator, loop filter, rate aid and carrier lock detector
``chip_loop``                    chip NCO and early-minus-late chip tracking
``range_code``                   component counters, code phase counter, combined chip and code shift
``range_correlators``            the correlator bank, the phase search and the offset computation
``observables``                  prediction, residuals, FP32 conversion, records and break detection
================================ ===========================================================================

Every number below is an integer unless stated otherwise. ``floor`` rounds towards minus infinity, and ``x >>> k`` is an
arithmetic shift right, equal to ``floor(x / 2^k)``. "Modulo 2^n" means two's complement wrap to n bits. Widths are
given in bits, and signed values are two's complement.

Sample format
~~~~~~~~~~~~~

The sample format was added in release 1.2. Each word that the sample FIFO presents holds the two halves of one lane
clock cycle, the rising half in bits 11:6 and the falling half in bits 5:0. The channel forms its samples from these
words at its sample input, in the cycle in which the FIFO presents a word with ``read_valid`` high, as ``FALLING_START``
and ``UPPER_SECOND`` in ``CONTROL`` select. The values of ``CONTROL`` in that cycle apply, so a word presented in the
request cycle of a ``CONTROL`` write takes the old format and a word presented in the cycle of its acknowledge takes
the new one. A sample has a first half and a second half:

============== ========================================== ===========================================================
Start edge     First half                                 Second half
============== ========================================== ===========================================================
rising         rising half of the word                    falling half of the same word
falling        the held half, the falling half of the     rising half of the word
               previous word
============== ========================================== ===========================================================

With ``UPPER_SECOND`` at 0 the first half is bits 11:6 of the sample, and with ``UPPER_SECOND`` at 1 the second half
is. The reset value of both bits gives the format of release 1.1.

Each channel holds one half (``held_half``, 6 bits) and a flag that says it is held (``half_held``). A word presented
with ``FALLING_START`` at 0 forms a sample of its own. A word presented with ``FALLING_START`` at 1 forms a sample if
``half_held`` is 1, and its falling half is then held. The sample valid seen by the rest of the channel is the FIFO's
``read_valid`` qualified in this way, so a word that forms no sample is not processed. At the end of each cycle
``half_held`` takes the first of these that applies:

1. 0 at a core reset,
2. 0 if ``ENABLE`` or ``FALLING_START`` is 0 in the cycle,
3. 0 in the cycle after a ``lane_break`` pulse,
4. 1 if a word is presented in the cycle,
5. its old value.

A word presented in the cycle after a ``lane_break`` pulse therefore still forms its sample from the held half, but its
own falling half is not kept. The first word presented after a core reset, after ``ENABLE`` rises, or after
``FALLING_START`` changes from 0 to 1 forms a sample in a rising-start format and no sample in a falling-start format.
In a falling-start format every later word forms one sample, so ``N`` processed samples take ``N + 1`` words after the
start. A write that clears ``FALLING_START`` while a half is held drops that half, and the next word forms a sample of
its own. A write that changes only ``UPPER_SECOND`` applies from the next sample and drops nothing, and a write that
leaves both format bits as they are has no effect on the sample format.

Only formed samples count as processed samples: the integration counter counts them, and the count of empty cycles
that gives a break restarts only at a formed sample. A record therefore covers ``N`` formed samples. ``time_tag``
still counts every core cycle.

The halves of a lane form one sequence across a stop of its lane clock. The halves that the lane carries on the edges
after the last sample of a burst are joined with those after the restart like any others, and are processed. In a
rising-start format this gives one such sample at the restart. In a falling-start format it gives one if the clock
stops high and two if it stops low, and the second of them joins a half from before the stop with one from after it.
A digitizer that starts each burst afresh must hold a lane reset across the stop, which drops the held half and marks
the record that carries the break.

In a falling-start format a lane reset alone drops the half held from the last word written before the break, and the
first word written after the lane reset forms no sample, so the reset loses one sample more than in a rising-start
format. Every sample formed joins two halves from the same side of the break, whatever the phase of the lane reset
against the core clock, because the last word written before the reset is presented at the latest in the cycle after
the ``lane_break`` pulse and the first word after it at the earliest in the third cycle after. The last word is written
one lane clock edge before the edge that toggles the break, and its write pointer passes four core clock edges (two
synchronizer stages, the empty flag and the read) while the toggle passes three (two synchronizer stages and the edge
detector). A lane clock period is longer than a core clock period and than the 10 ns to which the constraints bound each of the
two crossings, so the toggle cannot overtake the last word. After the toggling edge the lane
capture writes again no earlier than the third lane clock edge, at least 41.66 ns later at 72 MHz, which is more than
three core clock periods.

In a falling-start format the second half of a sample arrives on a rising edge and its word is written on the rising
edge after the next falling edge, so the lane clock must give one more full cycle after the last sample of a burst
before it stops.

Processed samples and pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample is processed in a cycle in which ``sample_valid`` is 1 and ``ENABLE`` is 1. There is no back-pressure and at
most one sample is processed per cycle. In what follows, ``t`` is the cycle in which a sample is processed, and the
sample then moves through four stages, one cycle each:

======= ========== ===================================================================================================
Stage   Cycle      Work
======= ========== ===================================================================================================
0       ``t``      carrier and chip NCO step, integration counter, phase index and chip phase taken for the sample
1       ``t+1``    sine and cosine table lookup
2       ``t+2``    the two products
3       ``t+3``    I and Q formed, carrier and range correlators, range code counters, regenerated chip
======= ========== ===================================================================================================

Both NCOs are in stage 0 and the code counters in stage 3, and each sample carries its own values from stage 0 to
stage 3. The state of every unit that a sample reads is the state before that sample's own update.

While ``ENABLE`` is 0 the tracking state is held at its start values. Carrier phase, cycle count, chip phase, code
counters, carrier accumulators, loop integrators, applied aid, lock flags and record sequence are 0, the acquisition
is armed, the carrier frequency word equals ``CARRIER_BASE`` and the integration counter is loaded from
``INTEGRATION``. Samples in the pipeline are dropped. A dump taken with ``ENABLE`` at 1 still delivers its residuals
in ``d + 9``. Its record is written only if ``ENABLE`` is still 1 in cycle ``d + 2``. The prediction registers, the
status bits and the counters of the register map are kept. A channel therefore starts from the same state each time
``ENABLE`` is set.

Carrier NCO
~~~~~~~~~~~

The carrier NCO holds the phase ``P`` (32 bits, unsigned, in 2^-32 cycles), the frequency word ``F`` (32 bits, signed,
in 2^-32 cycles per sample), the step ``D`` (``CARRIER_STEP``, 32 bits, signed) and the carrier cycle count ``C``
(32 bits). For each processed sample, in one cycle:

1. The sample's phase is ``P``.
2. ``sum = P + F``, computed on 33 bits with ``F`` sign-extended.
3. ``P`` becomes ``sum`` modulo 2^32.
4. ``C`` becomes ``C + floor(sum / 2^32)`` modulo 2^32. The added value is -1, 0 or +1.
5. ``F`` becomes ``F + D`` modulo 2^32.

In a cycle in which the carrier loop delivers a new word ``W``, ``F`` becomes ``W`` instead, whether or not a sample
is processed in that cycle. ``P`` and ``C`` then still step with the old ``F``. ``F`` does not change in a cycle
without a processed sample and without a delivery.

The phase index of the sample is ``k = P[31:24]``.

Mixer
~~~~~

The sine table has 256 entries, ``S[k] = round(127 sin(2 pi k / 256))`` with halves rounded away from zero (no entry
is a half). It is given by the quarter table ``Q[m]`` for ``m`` from 0 to 64:

.. code-block:: text

   m   0..15 :   0   3   6   9  12  16  19  22  25  28  31  34  37  40  43  46
   m  16..31 :  49  51  54  57  60  63  65  68  71  73  76  78  81  83  85  88
   m  32..47 :  90  92  94  96  98 100 102 104 106 107 109 111 112 113 115 116
   m  48..63 : 117 118 120 121 122 122 123 124 125 125 126 126 126 127 127 127
   m  64     : 127

``S[k]`` is ``Q[k]`` for ``k`` up to 64, ``Q[128 - k]`` for 65 to 128, ``-Q[k - 128]`` for 129 to 192 and
``-Q[256 - k]`` for 193 to 255. The cosine is ``Cos[k] = S[(k + 64) mod 256]``.

With ``x`` the 12-bit signed sample:

* ``I = (x * Cos[k]) >>> 7``
* ``Q = (x * (-S[k])) >>> 7``

Both lie between -2032 and 2032 and are held on 12 bits. Note that the sign of the sine is applied before the shift,
so ``Q`` is not the negative of ``(x * S[k]) >>> 7``. For an input ``A cos(theta + phi)`` and an NCO phase ``theta``,
``I`` tends to ``(A/2) cos(phi)`` and ``Q`` to ``(A/2) sin(phi)``.

Integration interval and dump
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An integration interval holds ``N`` processed samples, where ``N`` is ``INTEGRATION`` (16 bits), and values from 0 to
15 count as 16. The counter of stage 0 takes ``N`` for the next interval in the cycle in which the last sample of the
current interval is processed (and while ``ENABLE`` is 0), so a write to ``INTEGRATION`` applies from the next
interval on. Each interval therefore covers exactly ``N`` samples.

The last sample of an interval is marked in stage 0 and travels with it. In the cycle in which it is in stage 3, called
the boundary cycle ``B``, the correlators dump. ``dump`` is high for one cycle in cycle ``d = B + 1``, which is
``t + 4`` for the last sample processed in cycle ``t``. Dumps are at least 16 cycles apart.

At the last sample (stage 0) the carrier NCO values after its update (``C`` and ``P``) and the chip NCO phase after its
update (``Phi``) are copied for the record and the residuals. The code phase after the last sample's update in stage 3
is copied in cycle ``B``. These copies are the measurement of the interval.

Carrier correlators
~~~~~~~~~~~~~~~~~~~

The prompt correlator sums the mixer output itself. The early and late correlators multiply it first by the range
clock component C1 a quarter chip early and late:

* ``c1 = +1`` if the component counter ``n1`` of the sample is 0, else -1.
* ``early = -c1`` if ``Phi[31:30] = 3``, else ``c1``.
* ``late = -c1`` if ``Phi[31:30] = 0``, else ``c1``.

Here ``Phi`` is the chip NCO phase of the sample and ``n1`` its counter value in stage 3. Per sample in stage 3:

======== =============================
Sum      Added term
======== =============================
``PI``   ``I``
``PQ``   ``Q``
``EI``   ``early * I``
``EQ``   ``early * Q``
``LI``   ``late * I``
``LQ``   ``late * Q``
======== =============================

Each sum is 28 bits signed, which holds 65535 * 2032 without overflow. In cycle ``B`` the six dump values become the
sums including the last sample, and the sums restart at 0 for the next sample. The dump values hold until the next
boundary.

Carrier loop
~~~~~~~~~~~~

The loop runs once per dump when ``CARRIER_LOOP`` is 1. Every input of an update is taken in cycle ``d``: the dump
values, ``CARRIER_LOOP``, ``CARRIER_GAIN``, ``CARRIER_BASE``, ``AID_ENABLE``, ``aid_active`` and ``aid_word``.

The discriminator is ``e = PQ`` (28 bits, signed). It is not normalized, so the loop gain scales with the signal
amplitude and with ``N``, and ``CARRIER_GAIN`` is chosen for them. The loop locks with ``PQ`` near 0 and ``PI``
positive.

For a shift field ``s`` of ``CARRIER_GAIN`` (proportional ``kp`` in bits 4:0, integral ``ki`` in bits 12:8):

* ``term(e, s) = (e * 2^8) >>> s`` for ``s`` from 0 to 30, saturated to the signed 32-bit range.
* ``term(e, 31) = 0``, which switches that path off.

With ``p = term(e, kp)``, ``i = term(e, ki)``, the integrator ``Z`` (32 bits), the applied aid ``A`` (32 bits) and the
flag ``aided`` (the aid state of the previous update), and ``on = AID_ENABLE and aid_active``:

============================== ================================== ============ ============
Case                           New ``Z``                          New ``A``    New ``aided``
============================== ================================== ============ ============
``on`` and not ``aided``       ``Z + i - aid_word``               ``aid_word`` 1
``on`` and ``aided``           ``Z + i``                          ``aid_word`` 1
not ``on`` and ``aided``       ``Z + i + A``                      0            0
not ``on`` and not ``aided``   ``Z + i``                          0            0
============================== ================================== ============ ============

All sums are modulo 2^32. The new word is ``W = CARRIER_BASE + Z + p + A`` modulo 2^32 with the new ``Z`` and ``A``. At
the first aided update the word is therefore the same as without the aid, and when the aid ends the integrator takes
the last applied aid back, so the frequency does not jump at either handover. Between them a change of ``aid_word``
moves ``W`` by the same amount.

``W`` is delivered in cycle ``d + 4``, so ``F`` equals ``W`` from cycle ``d + 5``. The loop latency is 5 cycles from
the ``dump`` pulse, the same for every update, and an assertion in ``carrier_loop`` checks that a delivery comes exactly
then after every dump taken while ``CARRIER_LOOP`` is 1, and at no other time. A dump taken while ``CARRIER_LOOP`` is
0 delivers no word, and ``Z``, ``A`` and ``aided`` hold, so ``F`` ramps freely by ``D``.

Note that the loop writes ``F`` and does not add the ramp of ``D`` to ``W``. With the loop running, ``D`` shapes the
frequency within an interval only.

Carrier lock
~~~~~~~~~~~~

At every dump, whether or not the loop runs, the dump passes when ``|PI| - |PQ| >= CARRIER_THRESHOLD`` (28-bit
threshold, unsigned). ``carrier_lock`` rises after 4 passing dumps in a row and falls after 8 failing dumps in a row.
The count restarts at each change of the flag and at each result that does not continue the run. The flag changes in
cycle ``d + 2`` after the deciding dump. A break clears the flag and the count. The detector applies the result of a
dump at the end of cycle ``d + 1``. A break in ``d + 1`` discards it, and after a break in ``d`` the result starts the
new count.

Chip loop
~~~~~~~~~

The chip NCO holds the phase ``Phi`` (32 bits, unsigned, in 2^-32 chips). For each processed sample ``Phi`` becomes
``Phi + R`` modulo 2^32, where ``R`` is the 32-bit increment register, and the sample has a chip edge when that sum
carries out of 32 bits. The increment is ``R = CHIP_RATE + U`` modulo 2^32, formed in the cycle before it is used, so
``R`` in cycle ``c`` is computed from ``CHIP_RATE`` and ``U`` of cycle ``c - 1``.

The loop runs at a dump when ``CHIP_LOOP`` is 1 and ``carrier_lock`` is 1 in cycle ``d``, because the early and late
sums carry no usable code before the carrier is locked. The dump values are taken in cycle ``d``, the integral shift
in cycle ``d + 1`` and the proportional shift in cycle ``d + 2``. The discriminator is

``Dc = (|EI| + |EQ|) - (|LI| + |LQ|)`` (30 bits, signed)

and with the shift fields of ``CHIP_GAIN`` (proportional ``kp`` in bits 4:0, integral ``ki`` in bits 12:8) and the same
``term`` as the carrier loop:

1. ``Zc`` becomes ``Zc + term(Dc, ki)`` modulo 2^32.
2. ``U`` becomes ``Zc + term(Dc, kp)`` modulo 2^32, with the new ``Zc``.

``U`` takes its new value in cycle ``d + 4``, so samples processed from cycle ``d + 5`` use the new increment. At a
dump without carrier lock ``Zc`` and ``U`` hold. While ``CHIP_LOOP`` is 0, ``Zc`` and ``U`` are 0 and the increment
is ``CHIP_RATE``. A positive ``Dc`` means that the received code is early, and the loop then raises the chip rate.

Range code
~~~~~~~~~~

The code is built from six components ``C1`` to ``C6`` with lengths 2, 7, 11, 15, 19 and 23. The period is their
product, ``L = 1,009,470`` chips. The sequences, as +1 and -1 from index 0, are:

==== ======= ===================================================================
Comp Length  Sequence
==== ======= ===================================================================
C1   2       ``+ -``
C2   7       ``+ + + - - + -``
C3   11      ``+ + + - - - + - + + -``
C4   15      ``+ + + + - - - + - - + + - + -``
C5   19      ``+ + + + - + - + - - - - + + - + + - -``
C6   23      ``+ + + + + - + - + + - - + + - - + - + - - - -``
==== ======= ===================================================================

C2 to C6 were entered without a check against the CCSDS recommendation on pseudo-noise ranging systems, and that check
is an open item. C1 is the range clock.

The unit holds a counter ``n_j`` for each component (0 to ``L_j - 1``) and the code phase ``cp`` (20 bits, 0 to
``L - 1``), with ``cp mod L_j = n_j`` at all times. For each sample in stage 3 that has a chip edge, every ``n_j`` and
``cp`` advance by one, modulo their lengths. The combined chip of the sample is
``sign(4 c_1 + c_2 - c_3 - c_4 + c_5 - c_6)`` with ``c_j = C_j[n_j]``, which is never 0. This is the T4B code of the
CCSDS recommendation on pseudo-noise ranging systems.

``chip`` is registered. After a cycle with a sample in stage 3, ``chip`` is 1 if ``range_lock`` was 1 in that cycle
and the combined chip of the sample is +1, else 0. After a cycle without a sample in stage 3, ``chip`` keeps its value
if ``range_lock`` was 1 in that cycle and is 0 otherwise. The chip of the sample processed in cycle ``t`` is therefore at the port from
cycle ``t + 4``.

Range acquisition
~~~~~~~~~~~~~~~~~

The 77 component phases are numbered ``g`` from 0 to 76 in component order. C1 phases 0 and 1 are ``g`` = 0 and 1, C2
phases 0 to 6 are ``g`` = 2 to 8, C3 is 9 to 19, C4 is 20 to 34, C5 is 35 to 53 and C6 is 54 to 76. The phase ``k`` of
component ``j`` correlates ``Q`` with ``C_j[(n_j + k) mod L_j]`` for C1, C2 and C5, and with its complement
``-C_j[(n_j + k) mod L_j]`` for C3, C4 and C6, which enter the combined chip negated. ``n_j`` is the counter value of
the sample. With the channel's chip phase aligned with the received chips, which the chip loop holds, every component
therefore has its largest expected sum at the received phase. With the chip phase near half a chip from the received
chips, the received phase lies between two phases of each component, whose expected sums are then nearly equal at any
pass length (equal at half a chip), and each component can keep either of them, so that the combined code phase can be
wrong.

The bank has ``K = RANGE_CORRELATORS`` correlators. With ``K = 77`` one pass covers all phases. With fewer, a first pass
covers ``g`` = 0 to ``K - 1`` and a second pass ``g = K`` to 76, correlator ``i`` taking phase ``K + i``. Each
correlator holds a 32-bit signed sum. A pass lasts ``M`` integration intervals, where ``M`` is ``RANGE_INTERVAL`` plus 1
(1 to 16), taken when the acquisition starts. Its sums start at 0 and add ``+Q`` or ``-Q`` for each sample in stage 3
of those intervals. Sixteen intervals of 65535 samples at 2032 stay within 31 bits.

The acquisition goes through these steps, each starting at a boundary cycle:

1. Armed. At the first boundary at which ``carrier_lock`` is 1, every ``n_j`` and ``cp`` are set to 0 in place of that
   sample's advance, and the first pass starts with the next sample. The record of that dump carries code phase 0.
2. Pass. After ``M`` intervals the sums hold, and after the pass's last boundary they are searched in order of
   ``g``, one per cycle. For each component the phase with the largest sum is kept, and on equal sums the lower phase.
   The search of a component continues across the two passes. ``RANGE_THRESHOLD`` is taken during the search.
3. Second pass, when ``K < 77``. It starts after the eighth boundary that follows the first pass's last boundary.
4. Result. At the eighth boundary after the last pass, the best phase ``s_j`` of every component is known. If the best
   sum of every component is at least ``RANGE_THRESHOLD`` (signed), the shift is applied and ``range_lock`` rises.
   Otherwise the ``ACQUISITION_FAILED`` status bit is set at the end of cycle ``d`` and the acquisition is armed again
   from the next boundary.

The eight-boundary wait covers the search and the offset computation (at most 77 + 22 cycles plus a few of pipeline)
for the shortest interval of 16 samples. The combined code offset ``S`` is computed in the meantime by the Chinese
remainder theorem, one conditional addition modulo ``L`` per bit of each ``s_j``:

``S = (sum over j of s_j * M_j) mod L``

====== ======== =================================================
Comp   ``M_j``  ``M_j * 2^b mod L`` for bit ``b`` = 0, 1, ...
====== ======== =================================================
C1     504735   504735
C2     721050   721050, 432630, 865260
C3     642390   642390, 275310, 550620, 91770
C4     134596   134596, 269192, 538384, 67298
C5     850080   850080, 690690, 371910, 743820, 478170
C6     175560   175560, 351120, 702240, 395010, 790020
====== ======== =================================================

``M_j`` is 1 modulo ``L_j`` and 0 modulo every other length, so ``S mod L_j = s_j``. In the boundary cycle of step 4,
``cp`` becomes ``(cp + e + S) mod L`` and each ``n_j`` becomes ``(n_j + e + s_j) mod L_j``, where ``e`` is 1 if the
sample has a chip edge. ``range_lock`` is 1 from the next cycle, which is the ``dump`` cycle, and ``RANGE_OFFSET``
shows ``S``.

``range_lock`` falls, and the acquisition is armed again, at a break, at an ``ACQUIRE`` command, while ``ENABLE`` is 0
and when ``carrier_lock`` falls. In the last case ``range_lock`` falls in the cycle after ``carrier_lock``, so the
record of that dump shows ``range_lock`` still set. An acquisition in progress is then abandoned. Every ``ACQUIRE``
command starts from step 1, even when the channel is locked. The search empties the bank as it reads it. A pass or
search that is abandoned leaves sums behind, and the bank is then emptied by ``K`` cycles of shifting before the
acquisition is armed again. The same happens for ``K`` cycles after a core reset. A boundary in that time is not taken
as step 1. An abandon during the emptying starts the ``K`` cycles again.

An assertion in ``range_correlators`` checks that the search and the offset computation have ended by the eighth
boundary after every pass.

The bank's clock is gated off, through the ``clock_gate`` wrapper with ``test_enable`` on ``scan_en``, in every cycle
in which no pass or search runs.

Observables and records
~~~~~~~~~~~~~~~~~~~~~~~

The record of an interval is written with ``record_valid`` high in cycle ``d + 3``. Its fields, in the format of the
interface description, are taken as follows:

===================== =================================================================================
Field                 Value
===================== =================================================================================
``time_tag``          ``time_tag`` in cycle ``d``
``carrier_phase``     ``{C[19:0], P[31:20]}`` of the measurement
``code_phase``        ``cp`` of the measurement
``chip_fraction``     ``Phi[31:28]`` of the measurement
``band``              ``BAND``
``carrier_lock``      the flag in cycle ``d + 2``, which includes the result of this dump
``range_lock``        the flag in cycle ``d + 2``
``discontinuity``     1 for the first record after a break, see below
``sequence``          records written since ``ENABLE`` was set, modulo 16, starting at 0
===================== =================================================================================

Prediction
~~~~~~~~~~

Two banks hold the range rate ``RR`` (64 bits, 32.32 chips per interval), range acceleration ``RA`` (32 bits, in
2^-32 chips per interval squared), Doppler rate ``DR`` (64 bits, 32.32 cycles per interval) and Doppler acceleration
``DA`` (32 bits, in 2^-32 cycles per interval squared). The running prediction is the predicted range ``PR`` (64 bits,
32.32 chips, integer part kept in 0 to ``L - 1``), the predicted Doppler phase ``PD`` (64 bits, 32.32 cycles) and the
running ``RR``, ``RA``, ``DR`` and ``DA``, all 0 after a core reset.

At each dump, in cycle ``d``, the residuals are formed from the running values of cycle ``d``, and then the prediction
steps, so the new values hold from cycle ``d + 1``:

* ``s = PR + RR`` on 65 bits. ``PR`` becomes ``s - L * 2^32`` if ``s >= L * 2^32``, ``s + L * 2^32`` if ``s < 0``,
  else ``s``.
* ``PD`` becomes ``PD + DR`` modulo 2^64.
* ``RR`` becomes ``RR + RA`` and ``DR`` becomes ``DR + DA`` modulo 2^64, with the accelerations sign-extended.

The range step reduces by ``L`` once, so the range rate must stay below ``L`` chips per interval in magnitude, and a
loaded range must have its integer part below ``L``. ``PR`` and ``PD`` thus hold the prediction for the next dump.
``LOAD_PREDICTION`` copies ``LOAD_RANGE`` into ``PR`` and ``LOAD_DOPPLER`` into ``PD``, and nothing else.

A ``prediction_switch`` pulse in cycle ``w`` copies bank ``prediction_bank`` (the register values of cycle ``w``) into
the running ``RR``, ``RA``, ``DR`` and ``DA``. ``PR`` and ``PD`` keep their values. If a dump step falls in the same
cycle, ``PR`` and ``PD`` step with the old rates and the rates take the bank values. The steps are
``old DR - new DR`` (65 bits) and ``old DA - new DA`` (33 bits), where the old value is the one that the running
register would have taken at the end of cycle ``w`` without the switch. Both steps are the differences times 2^-32, in
cycles per interval and cycles per interval squared, converted to FP32 as the residuals are. They are driven on
``doppler_rate_step`` and ``doppler_accel_step`` with ``prediction_step_valid`` high in cycle ``w + 7``, and held after.
Switch pulses must be at least two cycles apart, because the two conversions of a switch use consecutive cycles of one
converter.

Residuals
~~~~~~~~~

The measured range is ``{cp, Phi}`` of the measurement, 20.32 chips. The range residual is
``r = {cp, Phi} - PR`` as a signed value, then ``r - L * 2^32`` if ``r >= (L/2) * 2^32``, or ``r + L * 2^32`` if
``r < -(L/2) * 2^32``. It lies from -504,735 up to but not including 504,735 chips and never saturates.

The measured Doppler phase is ``{C, P}`` of the measurement, 32.32 cycles. The Doppler residual is
``{C, P} - PD`` modulo 2^64, read as signed. If it is above 2^23 cycles it is replaced by 2^23, and if it is below
-2^23 cycles by -2^23, and the ``DOPPLER_SATURATED`` status bit is set at the end of cycle ``d + 2``.

Each residual is an exact fixed-point value ``x * 2^-32``, and is converted to FP32 once, rounded to nearest even. 0
converts to +0 (0x00000000). No value of the channel is large or small enough to give an infinity or a subnormal.
``predicted_doppler_rate`` is the FP32 of the running ``DR`` of cycle ``d + 1``, in cycles per interval, converted in
the same way. ``range_residual`` and ``doppler_residual`` are in chips and cycles. All three change together with
``residual_valid`` high in cycle ``d + 9``, and hold until the next dump.

The range residual lies below 2^19 chips, where FP32 has a step of 2^-5 chips, and the Doppler residual below 2^23
cycles, where the step is 1 cycle at most. Because the prediction and the measurement are accumulated in 32.32 fixed
point and subtracted exactly, a range of up to 1,009,469 chips and a Doppler count of any age give residuals within
half a step of FP32 of the exact difference.

Breaks
~~~~~~

A break is a ``lane_break`` pulse, or the 64th cycle in a row without ``sample_valid``, while ``ENABLE`` is 1. The
counter of empty cycles restarts at each ``sample_valid`` and counts no further after 64, so a long gap is one break.
While ``ENABLE`` is 0 the count of empty cycles is held at 0, so a channel enabled onto an idle lane takes a break in
its 64th cycle without a sample. At the end of a break cycle:

* ``carrier_lock`` and ``range_lock`` are cleared with the lock count, and ``chip`` is 0 from the second cycle after,
* the acquisition is armed again, so it restarts at the first boundary with carrier lock once samples return,
* the ``BREAK`` status bit is set and ``BREAK_COUNT`` advances,
* the ``discontinuity`` bit is set in the first record whose dump cycle ``d`` is at least ``b - 1``, where ``b`` is
  the break cycle. A break in cycle ``d + 2`` of a record therefore marks the next record. A break that has not yet
  marked a record when ``ENABLE`` is cleared marks the first record after ``ENABLE`` is set again.

The integration interval, the NCOs and the loops go on, so a record still covers ``N`` samples. A ``lane_break`` while
samples still arrive takes effect between two samples at a point set by the cycle timing.

An ``overflow_event`` pulse sets the ``OVERFLOW`` status bit and advances ``OVERFLOW_COUNT``.

Port timing
~~~~~~~~~~~

Cycles are counted from the processing cycle ``t`` of a sample, the dump cycle ``d`` and the switch cycle ``w``.

============================================ =================================================================
Output                                       Cycle
============================================ =================================================================
``chip`` for the sample                      from ``t + 4``
``dump``                                     ``d = t + 4`` for the last sample of an interval
carrier NCO word ``F = W``                   from ``d + 5``
chip NCO increment with the new ``U``        from ``d + 5``
``carrier_lock`` after the deciding dump     from ``d + 2``
``range_lock`` after a successful search     from ``d`` of the step 4 boundary
``record_valid`` and ``record``              ``d + 3``
``residual_valid`` and the three FP32 values ``d + 9``
``prediction_step_valid`` and the steps      ``w + 7``
``cfg_ack``                                  the cycle after ``cfg_req``
============================================ =================================================================

Because the loops write their NCOs a fixed number of cycles after a dump, the first sample that uses a new word
depends on how many samples were processed in those cycles. A model matches the channel bit for bit only when it knows
the cycle of each processed sample, or when no loop word changes its NCO, as with both loops off or with every shift
field at 31 and ``CARRIER_STEP`` at 0.
