Surviving mutants of release 2.1
================================

Runs m1 to m5 answer the three mutants that the locked bench leaves alive on release 2.1. Every run
took the patched sources of ``make RELEASE=2.1 design-file`` on commit ``6a2eeb7``.

Where the check mutates
-----------------------

Run m1 was the sign-off command's lock, design, bench and mutant checks alone (``signoff run
signoff/cittern_nav_90mhz_low_power.toml --only lock,design,bench,mutants -j 3``, 8 min 43 s). It
caught 27 of 30 mutants over all modules and 20 of 20 in control logic, as in run r19. Its
``mutants/mutants.csv`` and flattened ``mutated.v`` place the three survivors:

::

    1,all,survived,,"nav_filter.sv:354: 'history_step < 3'd6' stuck at 1, in the logic of u_filter.state_memory.macro_gate.enable"
    5,all,survived,,"observables.sv:341: u_ka.u_observables.tag_at_dump[27] stuck at 0 in 'tag_at_dump <= time_tag;', ... (Yosys's $mux, pin A, bit 27 of 32)"
    24,all,survived,,"sram_256x32.sv:44: u_filter.state_memory.write stuck at 0 in '!write', in the logic of u_filter.state_memory.read_pending"

In ``mutated.v`` the first is an OR on the ``$lt`` output that feeds ``state_enable`` in the history
branch, so the macro is selected, clocked and read in steps 6 and 7 of the copy. The second is an AND
on bit 27 of the register's hold input, the A input of ``dump ? time_tag : tag_at_dump``, so the bit is
cleared at any tick of the register's clock without a dump. The third is an AND on ``write`` inside the
read flag alone, while ``web0`` keeps its own inverter. The check's own proofs of all three stopped at
its 20 s limit with no answer.

The tag mutant
--------------

The second mutant is on the hold path, which the release 1.1 and 2.0 register took on every core clock
cycle, so the carry run saw the tag fall at once. Release 2.1 moved the register behind the prediction
gate (``dump || load_prediction || prediction_switch || !rst_n``). In run m2 the carry run of
``tb/probes/probe_tb.sv`` at the grade's clocks passed on release 2.1 and also on a copy with the mutant,
both with Ka tags 0x07FFE98E to 0x08001408.

The record is written from the held tag two cycles after the dump, so only a gate tick in the cycle
after the dump can reach it. Run m3 (``make survivor-tag``) aims a ``LOAD_PREDICTION`` at that cycle
after each of ten Ka dumps past the carry:

::

    release 2.1:  TAG HOLD loads 11, in the cycle after a Ka dump 4            BENCH PASS
    mutant:       record stream error: band 0 time_tag 1003 after 134218356
                  error: Ka record 19: time_tag 0x000003eb is -134217353 cycles after the previous one, expected 375.0
                  BENCH FAIL: 12 errors in run carry

The two runs took 8 s together.

The read register mutants
-------------------------

Run m4 tried a comparison of two whole copies of the filter, the design and the mutant, on the same
inputs, with the FMA result and the macro words left free. It gave no answer:

================================================ =========================================================
Form                                             Outcome
================================================ =========================================================
free start of the unreset registers in each copy a false difference at step 34, found after 11 min, since
                                                 the two copies started apart
zero start by ``setundef -init -zero``           passed in 1 s on a fault too, because the reset was never
                                                 released in the model, so the form was dropped
zero start by ``zinit -all``, ``scorr`` and PDR  no answer after 28 min, 1,977 of 3,325 latches left after
                                                 ``scorr``
one free word for both copies, one               no answer after 25 min; ABC's ``dprove`` gave no answer
property, steps towards the operands added       in 130 s and induction none up to 20 frames
================================================ =========================================================

Run m5 (``make survivor-proofs``, 2 min 42 s) proves the narrower statement of
``doc/verification.rst``. One filter runs with a copy of its read register as the mutant makes it,
and the copy must give the filter's word wherever the word is taken:

=================== =========== ==================================================================
Task                Time        Result
=================== =========== ==================================================================
``history``         76 s        pass
``read_flag``       75 s        pass
``history_fails``   4 s         fails at step 8, the window read capture
``read_flag_fails`` 4 s         fails at step 7, the window read capture
=================== =========== ==================================================================

The faults drop a read that the filter makes. A fault inside the history copy was tried first, with
the copy's read of word 5 dropped. It gave no answer in 25 min, because the copy follows an update of
about 1,900 cycles, so the failing cases use the window read instead.

What is not checked
-------------------

The proofs state each mutant as the changed expression in the proof's own copy of the read register,
and do not read the mutated RTL. They rest on the list of the register's readers in ``nav_filter``
and on the FMA taking each operation whole. The sign-off command still counts all three mutants as
survivors.
