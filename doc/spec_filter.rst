Navigation filter
-----------------

The navigation filter (``nav_filter``) is a linear Kalman filter with six states, run in FP32 on one pipelined fused
multiply-add (``fp32_fma``). Its state, covariance and every software-loaded factor live in the 256x32 state macro, and
each update appends one record to the 512x32 history macro. At the end of each update the filter forms one carrier aid
word per band, which the carrier loops sample at their own dumps.

===== ======================= ==================================================
Index State                   Fixed use
===== ======================= ==================================================
0     range
1     range rate              both aid words, ``ka_doppler_rate_step`` at a switch
2     range acceleration      ``ka_doppler_accel_step`` at a switch
3     oscillator phase
4     oscillator frequency
5     plasma delay
===== ======================= ==================================================

The units of the states are set by software through ``F``, ``Q``, ``h``, ``R`` and the aid factors. The filter runs the
same sequence of operations whatever they are.

Floating-point rules
~~~~~~~~~~~~~~~~~~~~

Every arithmetic step of the filter is one operation ``d = a * b + c`` of the FMA, computed exactly and rounded once to
FP32, round to nearest even. A multiplication alone is ``a * b + (+0)`` and an addition is ``a * 1.0 + c``. The filter
negates an operand by inverting its sign bit, which is exact and is not an FMA operation.

* A subnormal input is read as a zero of the same sign.
* The exact result is rounded to 24 significant bits as if the exponent range were unbounded. If the rounded magnitude
  is below 2^-126, the result is a zero with the sign of the exact result. If it is 2^128 or more, the result is an
  infinity of that sign. A value that rounds up to exactly 2^-126 is therefore kept.
* An exact zero sum is +0. When the product (after flushing) and ``c`` are both zero, the result is -0 only if both are
  negative. A zero product with a nonzero ``c`` returns ``c`` unchanged.
* Any NaN input, ``0 * infinity``, and an infinite product added to an infinity of the other sign give 0x7FC00000. Any
  other infinite operand gives an infinity by the IEEE 754 rules. No other result is a NaN.

The aid words are converted from FP32 to a signed 32-bit integer, rounding to nearest even. Values beyond the range of
the integer saturate to 0x7FFFFFFF or 0x80000000, an infinity saturates by its sign, and a NaN gives 0.

FMA pipeline
~~~~~~~~~~~~

``fp32_fma`` takes ``a``, ``b``, ``c`` and a valid bit in one cycle and returns ``d`` with its valid bit exactly six cycles
later. It accepts one operation every cycle and never stalls.

======= ==================================================================================================
Stage   Work
======= ==================================================================================================
0       operand registers
1       unpack and classify, exponent sum, alignment shift of ``c``, two 24x12 partial products
2       48-bit product from the partial products, alignment sticky bit
3       sum or difference of the product and the aligned addend on 78 bits, with the sign of the result
4       leading-zero count and normalizing shift
5       rounding, exponent range check, special values and packing, into the output register
======= ==================================================================================================

Before alignment the addend's significand sits two empty bit positions above the product's most significant bit. It is
shifted right by the exponent difference, or kept in place where the difference would call for a left shift. Bits
shifted below the window are collected into one sticky bit that lies below every product bit, so a subtraction of a far
smaller addend still rounds correctly.

State macro
~~~~~~~~~~~

Every word is an FP32 value. Software loads the words marked "load" before it sets ``START``. The filter writes the words
marked "state" and "work" during an update, and the work words hold only intermediate values. Matrices are stored by rows,
so element (i, j) of ``P`` is at 0x08 + 6i + j.

============= =========== ====== ===============================================================
Address       Name        Kind   Contents
============= =========== ====== ===============================================================
0x00 - 0x05   ``x``       state  state vector, index 0 to 5
0x08 - 0x2B   ``P``       state  covariance, 6x6
0x30 - 0x53   ``F``       load   transition matrix, 6x6
0x58 - 0x7B   ``Q``       load   process noise, 6x6
0x80 - 0x85   ``h0``      load   row of measurement kind 0
0x86 - 0x8B   ``h1``      load   row of measurement kind 1
0x8C - 0x91   ``h2``      load   row of measurement kind 2
0x92 - 0x97   ``h3``      load   row of measurement kind 3
0x98 - 0x9B   ``R``       load   variances of measurement kinds 0 to 3
0x9C          ``a_ka``    load   Ka aid factor on the rate state
0x9D          ``c_ka``    load   Ka aid factor on ``ka_predicted_doppler_rate``
0x9E          ``a_x``     load   X aid factor on the rate state
0x9F          ``c_x``     load   X aid factor on ``x_predicted_doppler_rate``
0xA0          ``g_rate``  load   factor on ``ka_doppler_rate_step`` at a bank switch
0xA1          ``g_accel`` load   factor on ``ka_doppler_accel_step`` at a bank switch
0xA8 - 0xCB   ``A``       work   the product ``F P``, 6x6
0xD0 - 0xD5   ``u``       work   ``P h``
0xD8 - 0xDD   ``K``       work   gain
0xE0          ``s``       work   innovation variance
0xE1          ``r``       work   reciprocal of ``s``
0xE2          ``e``       work   Newton-Raphson correction
0xE3          ``hx``      work   predicted measurement
0xE4          ``y``       work   innovation
0xE5, 0xE6    ``t``       work   Ka and X predicted-rate terms of the aid
0xE7, 0xE8    ``w``       work   Ka and X aid values before conversion
0xF0 - 0xF5   ``xs``      work   partial sums of ``F x``
============= =========== ====== ===============================================================

The filter neither reads nor writes the other addresses, which keep what software writes into them.

Update
~~~~~~

One update is the time update, then a scalar update for each selected measurement kind in the order 0 to 3, then the two
aid words, then the history record.

==== =========== =========================== ===================== ===============
Kind Measurement Residual                    Lock flag             Row, variance
==== =========== =========================== ===================== ===============
0    Ka range    ``ka_range_residual``       ``ka_range_lock``     ``h0``, ``R[0]``
1    Ka Doppler  ``ka_doppler_residual``     ``ka_carrier_lock``   ``h1``, ``R[1]``
2    X range     ``x_range_residual``        ``x_range_lock``      ``h2``, ``R[2]``
3    X Doppler   ``x_doppler_residual``      ``x_carrier_lock``    ``h3``, ``R[3]``
==== =========== =========================== ===================== ===============

A band has delivered when its ``residual_valid`` was high in a cycle after the previous selection cycle, up to and
including the current one. The selection cycle is cycle 1871 of the update (see the timing below), near the end of the
time update. In it the filter clears both delivered flags and takes a kind when its band has delivered and its lock flag
is high. It also copies the four residuals and both ``predicted_doppler_rate`` inputs into its own registers, and the
rest of the update uses those copies.

The operations are listed below as ``D = A * B + C``. A minus sign on ``A`` is the exact negation. ``i``, ``j`` and ``k``
run from 0 to 5, and nested loops are listed outer first, so the last index changes with every operation. ``h``, ``R``
and ``z`` are the row, variance and residual of the kind being applied. ``SEED`` is the integer 0x7EF311C3 minus the
bits of ``s`` written by the last operation of M2, modulo 2^32, taken as an FP32 word.

==== ========= ============================ ====================== ====================== ===================================
Step Loops     D                            A                      B                      C
==== ========= ============================ ====================== ====================== ===================================
T1   j, i      ``x[i]`` if j = 5,           ``F[i][j]``            ``x[j]``               +0 if j = 0, else ``xs[i]``
               else ``xs[i]``
T2   i, k, j   ``A[i][j]``                  ``F[i][k]``            ``P[k][j]``            +0 if k = 0, else ``A[i][j]``
T3   i, k, j   ``P[i][j]``                  ``A[i][k]``            ``F[j][k]``            ``Q[i][j]`` if k = 0, else ``P[i][j]``
M1   j, i      ``u[i]``                     ``P[i][j]``            ``h[j]``               +0 if j = 0, else ``u[i]``
M2   j         ``s``                        ``h[j]``               ``u[j]``               ``R`` if j = 0, else ``s``
M3   n         ``e``                        ``-s``                 ``SEED`` if n = 0,     2.0
                                                                   else ``r``
M3   n         ``r``                        ``SEED`` if n = 0,     ``e``                  +0
                                            else ``r``
M4   i         ``K[i]``                     ``u[i]``               ``r``                  +0
M5   j         ``hx``                       ``h[j]``               ``x[j]``               +0 if j = 0, else ``hx``
M6             ``y``                        ``-hx``                1.0                    ``z``
M7   i         ``x[i]``                     ``K[i]``               ``y``                  ``x[i]``
M8   i, j      ``P[i][j]``                  ``-K[i]``              ``u[j]``               ``P[i][j]``
A1             ``t[0]``                     ``c_ka``               Ka predicted rate      +0
A2             ``t[1]``                     ``c_x``                X predicted rate       +0
A3             ``w[0]``                     ``a_ka``               ``x[1]``               ``t[0]``
A4             ``w[1]``                     ``a_x``                ``x[1]``               ``t[1]``
==== ========= ============================ ====================== ====================== ===================================

In M3 the two rows alternate, ``e`` first, for n = 0, 1 and 2, which gives three Newton-Raphson iterations
``r = r (2 - s r)`` from the integer seed. The seed has a relative error below 0.051 for every positive normal ``s``, so
three iterations leave an error of about 2^-34 before rounding. A measurement with an ``s`` that is not a positive normal
number gives a meaningless gain, and the filter applies it all the same. Steps M1 to M8 run once for each selected kind.
The predicted rates in A1 and A2 are the copies taken in the selection cycle. ``ka_aid_word`` and ``x_aid_word`` are the
integer conversions of ``w[0]`` and ``w[1]``.

Operation timing
~~~~~~~~~~~~~~~~

The state macro has one port, one access per cycle, and every operation needs three reads and one write, so the
sequencer issues at most one operation per frame of four cycles:

==== =======================================================================================
Slot Port use
==== =======================================================================================
0    read of ``A``
1    read of ``B``
2    read of ``C``
3    write of the result of the operation issued two frames earlier
==== =======================================================================================

An operand that is a constant or an input register leaves its slot unused. The FMA receives the operation in the cycle
after its frame, and the result is written in slot 3 of the second frame after its own. A read in any later cycle sees
it. The sequencer therefore issues an operation in the first frame in which none of its memory operands is the
destination of an operation issued in either of the two frames before. ``SEED`` counts as written together with ``s``.
A frame in which nothing can be issued is empty, but results still leave in its slot 3.

With this rule T1 to T3, M1 and M8 run without empty frames, and every step has a fixed length:

======== ============ ==============
Step     Operations   Frames
======== ============ ==============
T1       36           36
T2       216          216
T3       216          216
M1       36           36
M2       6            16
M3       6            18
M4       6            8
M5       6            16
M6       1            3
M7       6            8
M8       36           36
A1 to A4 4            5
======== ============ ==============

An update with ``n`` selected kinds therefore takes 473 + 141n frames of operations.

Update timing
~~~~~~~~~~~~~

An update starts when ``ka_dump`` is high in a cycle in which the filter is running (``START`` set), is not busy and
takes no bank switch. That cycle is cycle 0 of the update, and ``time_tag`` is latched in it. The filter is busy from
cycle 1. Frame f occupies cycles 4f + 1 to 4f + 4. Frame 0 is always empty and the operations start in frame 1, so the
last operation is in frame L = 473 + 141n and its result is written in cycle 4L + 12. The history record is written in
cycles 4L + 14 to 4L + 21. Cycle 4L + 22 = 1914 + 564n is the first in which the filter is not busy, and in it
``UPDATE_COUNT``, ``STATUS``, both aid words and both ``aid_active`` outputs show their new values together.

======================= ===================== ===================
Selected kinds ``n``    First cycle not busy  Cycles busy
======================= ===================== ===================
0                       1914                  1913
1                       2478                  2477
2                       3042                  3041
3                       3606                  3605
4                       4170                  4169
======================= ===================== ===================

A ``ka_dump`` in a cycle in which the filter is busy, with an update or with a bank switch, starts nothing and increments
``SKIPPED_DUMPS``. A ``ka_dump`` while the filter is not running is ignored and not counted.

History record
~~~~~~~~~~~~~~

The history macro holds 64 records of eight words in a circular buffer. The update that brings ``UPDATE_COUNT`` to c
writes its record at word address 8 x ((c - 1) mod 64).

==== ======================================================
Word Contents
==== ======================================================
0    ``time_tag`` in cycle 0 of the update
1    ``UPDATE_COUNT`` after the update
2-7  ``x[0]`` to ``x[5]`` after the update, FP32
==== ======================================================

Start, stop and aiding
~~~~~~~~~~~~~~~~~~~~~~

After a core reset the filter is not running, both ``aid_active`` outputs are low and both aid words are 0. The macros
are not cleared by a reset, and an update or bank switch that a reset cuts short leaves the state macro partly written,
so software reloads the state before it sets ``START`` again. Lane resets do not reach the filter. Software loads the
state macro through the state window and then sets ``START``. A write of the control register takes effect in
the cycle after the request. Setting ``START`` while the filter is not running also clears both delivered flags, and a
``residual_valid`` in the cycle of that request is lost.

``ka_aid_active`` is high while the filter is running, ``KA_AID_ENABLE`` is set and an update has ended since the
filter was started. ``x_aid_active`` follows the same rule with ``X_AID_ENABLE``.

A write that stops the filter (``START`` 0 or ``STOP``) stops it in the cycle after its request if the filter is not
busy in that cycle. Otherwise the stop is pending until the running update or bank switch ends, and the filter stops in
the first cycle that is not busy. Meanwhile ``START`` reads 1 and Ka dumps are counted in ``SKIPPED_DUMPS``. The filter
is busy from cycle 1 of an update, so a stop requested in the cycle of the ``ka_dump`` that starts an update is pending
too. A stop cannot meet the cycle in which a switch is taken, because the ``PRED_SELECT`` write holds the register port
until its switch ends. Both ``aid_active`` outputs fall when the filter stops, and the aid words keep their last
values. A write that clears ``KA_AID_ENABLE`` or ``X_AID_ENABLE`` drops that output in the cycle after its request,
even while the stop is pending. A write that sets ``START`` again before the filter has stopped cancels the
stop, even one that takes effect in the cycle in which the pending stop would take effect.

Prediction bank switch
~~~~~~~~~~~~~~~~~~~~~~

A write to ``PRED_SELECT`` is taken in the first cycle after its request in which the filter is not busy. A
``ka_dump`` in that cycle starts no update and, if the filter is running, is counted in ``SKIPPED_DUMPS``. The write
therefore waits at most for the update that runs when it is requested, and then for its own switch. Call the cycle in
which the write is taken cycle 0 of the switch.

#. In cycle 1 ``prediction_switch`` is high for one cycle with ``prediction_bank`` set to the written bank.
   ``PRED_SELECT`` reads the new bank from cycle 1 on, and the filter is busy from cycle 1.
#. The filter waits for ``ka_prediction_step_valid``. Call the cycle in which it is high cycle v.
#. Frames start in cycle v + 1, with frame 0 empty, ``x[1] = g_rate * ka_doppler_rate_step + x[1]`` in frame 1 and
   ``x[2] = g_accel * ka_doppler_accel_step + x[2]`` in frame 2. The steps are sampled from the inputs in slot 3 of those
   frames.
#. The second result is written in cycle v + 20. In cycle v + 22 the write is acknowledged and the filter is no longer
   busy.

The switch runs even when the filter is not running and even when the bank does not change.

Clock gating
~~~~~~~~~~~~

The FMA pipeline, the operand and result registers, the seed, the converted aid words and the copies of the channel
inputs are clocked through one ``clock_gate``, enabled while the filter is busy or the core logic is in reset, with
``test_enable`` on ``scan_en``. The gate is open in reset so that the FMA valid pipeline is cleared by a clock edge
even when the reset net has no falling edge, as in a simulation from a random start state.
The sequencer and the register block run on the ungated clock. In release 2.1 the update count, the kinds of the
last update and the aid outputs are clocked through a gate that opens only in the last cycle of an update (see Clock
gates).
