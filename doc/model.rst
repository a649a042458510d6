Reference model
---------------

The reference model is a Python package in ``model/`` that computes what the block writes into its records and returns
on register reads for a given list of register writes and two sample streams. It was written from this specification
and the interface description, and it uses the Python 3.11 standard library only. Every value on the data path is an
integer. FP32 results are formed from exact integer products and sums and rounded once, so no host floating-point
operation enters an expected value. The synthetic samples are the one place where host floating point is used, and
they are written to the case files as integers before the model reads them.

============================ ==========================================================================================
Module                       Contents
============================ ==========================================================================================
``model/fp32.py``            FP32 decoding, the fused multiply-add, conversion of fixed-point values and fractions
``model/channel.py``         the receive channel, from the lane sample to the record, the residuals and the prediction
``model/filter.py``          the navigation filter: state macro, update sequence, bank switch, aid words and history
``model/block.py``           the register map and the dataflow between the two channels and the filter
``model/stimulus.py``        synthetic IF samples: a carrier phase-modulated by the range code, with noise
``model/hexfiles.py``        writers of the test case files
``model/cases.py``           the test cases, and the command that writes them
============================ ==========================================================================================

Running
~~~~~~~

The cases are written by ``python3 -m model.cases`` from the repository root. With no argument it rewrites every case
folder under ``tests/cases``. Case names given as arguments limit the run to those cases, ``--output DIR`` writes
elsewhere and ``--range-correlators K`` models a build with ``RANGE_CORRELATORS`` set to ``K``. The generator runs each
case twice, with the loop words taking effect after 6 and after 7 samples, and stops with an error if the records or
reads differ. It also checks that each channel that should acquire the range code shows the code phase of the
synthetic signal after range lock, and that the filter applied the measurement kinds that the case was built for.

The seeds and settings are fixed in ``model/cases.py``, so a run rebuilds the same files byte for byte.

What is bit-exact
~~~~~~~~~~~~~~~~~

========================================= ========= ===========================================================
Unit                                      Exact     Condition
========================================= ========= ===========================================================
FP32 multiply-add                         yes       every operand, special values included
fixed point to FP32, FP32 to integer      yes       every value
lane capture                              yes       the lane clock starts with the first sample
carrier NCO, mixer, carrier correlators   yes       the registers are written before the first sample
carrier lock detector                     yes       no break while the channel runs
chip NCO, range code, acquisition         yes       as above
records (words 1 and 2)                   yes       as above
prediction, residuals, FP32 conversion    yes       as above
carrier loop and chip loop arithmetic     yes       per dump
point at which a loop word takes effect   no        modelled as a fixed count of samples after the dump
filter update sequence                    yes       on the residuals and flags that the update takes
which dumps start a filter update         no        derived from nominal clock rates, see below
========================================= ========= ===========================================================

The lane capture model forms each sample as ``{rise_half, fall_half}``. After a core reset a lane leaves reset on its
second rising edge and releases ``lane_reset_active`` two edges later, so when the lane clock first runs with the
samples of a case, the samples whose first halves arrive on the first four rising edges are never written. The model
drops them, and the case generator puts four zero samples at the head of each sample file.

Sample format
~~~~~~~~~~~~~

The sample format of release 1.2 enters the model with the release's model patch (``eco/lane_format_model.patch``),
which changes its interface. ``Block.run`` takes the words that cross each lane's pins, one per lane clock cycle as
``{rise_half, fall_half}``, and each channel forms its samples from the words written into its FIFO with
``Channel.form``, in the format that its ``CONTROL`` register holds when the samples start. A read of ``CONTROL``
returns bits 5:0. Two functions of ``model/channel.py`` give the format on its own:

================ =====================================================================================================
Function         Result
================ =====================================================================================================
``lane_words``   the lane words that carry a sample stream in a format, ``n + 1`` words for ``n`` samples in a
                 falling-start format, with a given filler half
``form_samples`` the samples that a channel forms from the words that it is presented in a format, starting with
                 ``half_held`` clear
================ =====================================================================================================

In a falling-start format the rising half of the first word and the falling half of the last word belong to no sample,
and the case generator fills them with 0x2A. It also checks that the words of each case form the samples of its tone
again. The dumps of a falling-start channel come one lane cycle later than its sample count gives, because its first
word forms no sample, and the filter schedule adds that lead. In the reset format each word is its own sample, so the
cases of release 1.1 come out byte for byte as before.

The patch adds three cases, each of them a range acquisition on both channels like ``model_range``, with the channels in
different formats:

================== ================================== ==================================
Case               Ka                                 X
================== ================================== ==================================
``model_format_a`` falling start, bits 11:6 first     rising start, bits 11:6 second
``model_format_b`` rising start, bits 11:6 second     falling start, bits 11:6 second
``model_format_c`` falling start, bits 11:6 second    falling start, bits 11:6 first
================== ================================== ==================================

With 42 correlators range lock comes at the 29th Ka dump (the 37th in releases 1.3 and 2.3, whose Ka passes are twice
as long) and the 33rd X dump, and the records of each channel differ from those that any other format gives for the
same lane words.

A channel applies a new carrier or chip NCO word a fixed number of core cycles after a dump. How many samples are
processed in those cycles depends on the phase of the lane clock against the core clock, which the model does not
know. The model therefore applies the word after a fixed count of samples, and the cases of ``model/`` keep the loop
words equal to the running values, so that the records do not depend on that count. They set both gain shifts to 31,
and where the aid is enabled its word is the same at every update, so that the handover alone acts on the loop. The
case ``model_loops`` of releases 1.3 and 2.3 is the exception, and its records were found not to depend on the count
between 5 and 7 samples.

The filter starts an update at a Ka dump only when it is not busy, and an update takes the residuals and lock flags
that are present in its selection cycle. The model places the dumps at 1.25 core cycles per sample, which is the ratio
of a 60 MHz lane to the 75 MHz core, and takes the update timing from the filter section of this specification. It
stops with an error when any dump, residual strobe, lock flag change, aid change or break comes within 16 core cycles of
a decision that depends on it. The cases with the filter therefore hold only at those clock rates. The Ka carrier loop
takes the aid word of the filter, and the filter takes the residuals of the Ka channel, so the model repeats the run
with the aid timeline of the previous run until the timeline no longer changes.

Not modelled
~~~~~~~~~~~~

The model has no notion of time tags, lane resets, FIFO overflow, the record stream order between the two bands, the
``chip`` output, the channel status and count registers, or register access timing. It forms samples in one format
for the whole case, so a change of ``CONTROL`` while words arrive, and the held half across a lane reset or a stop of
the lane clock, are left to the testbench, which derives them from the specification. A break is modelled only where it matters
to the filter, at the end of a case, when the lane stops and 64 core cycles pass without a sample. It clears the lock
flags that a later selection cycle would take.

Open points
~~~~~~~~~~~

The following questions are not settled by the specification. The model takes the reading given here, and the cases
depend on every one of them.

=== ==================================================================== ==================================================
No. Question                                                             Reading in the model
=== ==================================================================== ==================================================
1   Does the record written at the boundary where range acquisition      After. The shift replaces the sample's advance,
    succeeds show the code phase before or after the shift?              as the reset to 0 does at the armed boundary.
2   Is the acquisition armed as soon as ``ENABLE`` is set?               Yes. The first boundary with carrier lock starts
                                                                         it.
3   Does a ``prediction_switch`` act on a channel whose ``ENABLE`` is    Yes. The running rates take the bank and the
    0?                                                                   steps are reported, since nothing in the
                                                                         prediction depends on ``ENABLE``.
4   What does ``predicted_doppler_rate`` show before the first dump of   +0, the value after a core reset.
    its channel?
=== ==================================================================== ==================================================

The component sequences C2 to C6 are taken from the range code section as typed there. Like that section, the model
has not been checked against the CCSDS recommendation on pseudo-noise ranging systems. The model forms the combined
chip as that section gives it, with C3, C4 and C6 negated, and correlates these three against their complements. The
copy in ``model/`` is that of release 1.1, which formed every component positive as its RTL does, and
``eco/fixes_model.patch`` brings it to releases 1.3 and 2.3. The same patch keeps only the named fields of
``CARRIER_GAIN`` and ``CHIP_GAIN``, and gives the format cases eight intervals per Ka pass in place of four, since
with the T4B code a pass of 511 chips did not always find the received phase.

The copy in ``model/`` runs the chip loop at every dump while ``CHIP_LOOP`` is set. The chip loop section runs it only
with carrier lock in the dump cycle, which is the flag before the lock detector takes that dump, and the patch of
releases 1.3 and 2.3 follows it. No case of the earlier releases shows the difference, because their chip gain shifts
are 31 and every loop term is then 0.

The patch also adds ``model_loops``, the one case in which loop words move away from the running values. Both
channels run both loops, with ``CARRIER_GAIN`` 0x100C and 0x0F0C and ``CHIP_GAIN`` 0x0B07 and 0x0B08, and
``CHIP_RATE`` lies 2^18 below the received Ka chip rate of 0.2493 chips a sample and 2^18 above the received X rate of
0.2489, about 1/60 chip an interval, which the chip loops take up. ``CARRIER_THRESHOLD`` is 100 per sample, so carrier
lock shows from the fourth record and the first dumps, with signal, must leave the chip loop at rest. Range lock
follows at the 53rd Ka dump (passes of 16 intervals of 256 samples) and the 47th X dump (13 intervals of 320). The
reads return ``CONTROL``, both gain registers, ``CARRIER_CYCLES``, ``CODE_PHASE`` and ``RANGE_OFFSET`` of both
channels. ``CARRIER_WORD`` and ``CHIP_PHASE`` are not read, since the last loop words land after the last sample. The
generator also builds this case, like every other, with the words taking effect after 5 samples, which is where a word
lands at 1.5 core cycles a sample, and the records and reads are the same at 5, 6 and 7.

================== ========== ========== ============ ============ =====
Case               Ka samples X samples  Ka records   X records    Reads
================== ========== ========== ============ ============ =====
``model_loops``    14,596     16,324     57           51           12
================== ========== ========== ============ ============ =====

The counts are those of 42 range correlators. With 77 the case has 8,452 and 9,604 samples and 33 and 30 records.
