Release comparison
==================

Release 2.1 must behave as release 2.0 in the functional mode, apart from the differences that the
specification names in its section on clock gates. The equivalence check compares a word-level
reference of release 2.0's RTL (the sources of release 1.2 with the lane format patch) with
release 2.1. The check refuses word-level cells on the second side, so release 2.1's RTL (the same
sources with the low power patch) is synthesized with the grade's functional constraints, and its
netlist is first proved equal to its own RTL under the same settings. Synthesis and the reference
of release 2.1 read one copy of its sources.

Settings
--------

================================ ======================= ==============================================
Setting                          Value                   Reason
================================ ======================= ==============================================
clock gates                      taken as enables        each register behind a new gate keeps its own
                                                         load condition, so it must equal its ungated
                                                         twin of release 2.0
``core_rst_n``                   held high               no register loaded in reset counts, and every
                                                         register starts in any state
``scan_en``                      held low                release 2.1 also deselects the macros while
                                                         ``scan_en`` is high, a shift-mode difference
``scan_mode``                    free                    unchanged by the patch
``clk1`` of the eight macros     set aside               tied low in release 2.1 and clocked in
                                                         release 2.0, and a macro pin is a compare point
``clk0`` of the eight macros     set aside (from q4)     gated in release 2.1, so it loses the edges of
                                                         deselected cycles; the gate's enable is proved
                                                         apart (``make macro-gate-proof``)
clocks                           all four, pulse rule    glitches and crossings are not judged
                                 off
open values of the RTL           any value               case defaults that the RTL leaves open
================================ ======================= ==============================================

A pin is set aside by leaving it unconnected in copies of both designs. ``csb0``, ``web0``,
``wmask0``, ``addr0`` and ``din0`` of every macro stay compare points. Runs q1 to q3 used 4 threads
and runs q4 and q5 used 3, each with a budget of 300 s for each step.

Results
-------

Run q1 is ``make equivalence-releases`` (the first two steps), run q2 the same with
``RELEASES_ASIDE="clk1 clk0"``, and run q3 the faulty copies and the macro models below, all at
4 threads on commit ``aebb258``'s sources.

========================================= ================ ===================== =========== =======
Step                                      Pins set aside   Result                Points      Time
========================================= ================ ===================== =========== =======
release 2.1 netlist against its RTL       none             equivalent (exit 0)   613         21 s
release 2.0 against release 2.1           ``clk1``         8 points differ       554         70 s
                                                           (exit 1)
release 2.0 against release 2.1           ``clk1``,        equivalent (exit 0)   546         19 s
                                          ``clk0``
faulty release 2.1 (see below)            ``clk1``,        no answer (exit 2)    546         265 s
                                          ``clk0``
========================================= ================ ===================== =========== =======

The points are the 83 outputs, the macro pins (470, 462 and 454) and the register inputs that the
check keeps. With the pins set aside that the review asks for, the eight points that differ are
the ``clk0`` pins of every macro (``u_filter.state_memory``, ``u_filter.history_memory`` and the
six record macros), with the wrappers' new ``macro_gate`` cells as suspects. Synthesis and both
comparisons take about 1 min 50 s.

The macro clock pins
--------------------

The check takes a clock gate for an enable only in front of flip-flops. A macro is a black box,
and its clock pin is compared by its value in every cycle, so a gated ``clk0`` differs from an
ungated one wherever the gate is closed. A case of one macro behind one gate gives the same
result with the macro's clock pins also named as box controls, and with the pulse rule on. The
difference is intended (the port 0 clock gate of every SRAM wrapper), but the specification did
not name it among the differences of the comparison. The review records this as finding P5, the
specification now names the ``clk0`` pins as the third difference, and ``RELEASES_ASIDE`` sets
both clock pins aside by default.

In release 2.1 the gate's enable is the wrapper's ``enable``, and ``csb0`` is high unless
``enable`` is high and ``scan_en`` low. With ``scan_en`` low, every edge that the gate removes is
one in which release 2.0 also holds ``csb0`` high, and the ``csb0`` pins were compared and are
equal. That a macro leaves its contents and read data unchanged on a deselected edge is a
property of the macro model, which this comparison does not check. With ``clk0`` also set aside,
every other point is proved equal.

Both clock pins aside
---------------------

Run q4 is ``make THREADS=3 equivalence-releases`` with the new default on commit ``fe303ea``, and
run q5 is ``make THREADS=3 equivalence-releases-fails`` on the same commit. Both steps of q4 pass,
and the second ends with these lines:

.. code-block:: text

   No difference was found.
   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8

========================================= ============== ================= ======== ========
Comparison of release 2.0 with 2.1        Pins aside     Result            Points   Time
========================================= ============== ================= ======== ========
q1, the review's settings                 ``clk1``       8 points differ   554      70 s
q4, the new default                       ``clk1``,      equivalent        546      16 s
                                          ``clk0``
========================================= ============== ================= ======== ========

In q4 the comparison of release 2.1's netlist with its own RTL again proves 613 points equal in
18 s, and the target takes 55 s with synthesis. The 546 points are the 83 outputs, 454 macro pins
and 9 register inputs. The check used at most 1.7 GB. In q5 the copy with ``csb1`` tied low gives a
difference (exit 1) on the seven ``csb1`` pins of the 512x32 macros in 18 s, as in q3, and the
target takes 33 s. ``tb/pending`` no longer lists the comparison.

Proof of the gate enable
------------------------

With ``clk0`` set aside the comparison no longer sees the macro gate's enable. ``make
macro-gate-proof`` holds it apart, on release 2.1's patched sources. For each of the two wrappers
(``sram_512x32`` and ``sram_256x32``), SymbiYosys proves with PDR that at every rising edge of the
wrapper's clock at which the macro's ``csb0`` pin is low, the macro's ``clk0`` pin is low before the
edge and high until the clock falls. The gate is the latch model of ``tb/formal/formal_models.sv``,
and the wrapper's inputs, ``scan_en`` among them, are free in every step. The target also
elaborates the whole patched RTL with its hierarchy and lists every macro of ``cittern_nav``. Each
must be the instance ``macro`` of one of the two wrappers, with its ``clk0`` on the output of the
wrapper's own ``macro_gate``, whose only cell is the kit's gate cell. The listing finds seven
``sram_512x32`` and one ``sram_256x32``:

.. code-block:: text

   u_filter.history_memory              sram_512x32  sky130_sram_2kbyte_1rw1r_32x512_8
   u_filter.state_memory                sram_256x32  sky130_sram_1kbyte_1rw1r_32x256_8
   u_ka_records.u_word0                 sram_512x32  sky130_sram_2kbyte_1rw1r_32x512_8
   ...
   u_x_records.u_word2                  sram_512x32  sky130_sram_2kbyte_1rw1r_32x512_8
   8 macros, each clocked through the macro_gate of its own wrapper

Run q6 is ``make THREADS=3 macro-gate-proof`` and run q7 ``make THREADS=3 macro-gate-proof-fails``,
both on commit ``a2a0efa``. In q7 the proof runs on a copy whose gates take ``enable && write``,
so that their enable drops the read cycles, and the listing on a copy whose ``sram_256x32`` wires
``clk0`` to ``clk``.

=================================== ============================ ===================================
Run                                 Input                        Result
=================================== ============================ ===================================
q6, listing                         release 2.1's sources        8 macros, each behind its gate
q6, proof of ``sram_512x32``        release 2.1's sources        passes
q6, proof of ``sram_256x32``        release 2.1's sources        passes
q7, proof of ``sram_512x32``        gates open for writes alone  fails at step 1, a read edge
q7, proof of ``sram_256x32``        gates open for writes alone  fails at step 1, a read edge
q7, listing                         ``clk0`` on ``clk`` in       refused at
                                    ``sram_256x32``              ``u_filter.state_memory``
=================================== ============================ ===================================

Each proof takes under a second, and q6 takes 11 s with the patched copy of the sources, q7 4 s.
The proof's clock was first an undriven wire marked as the global clock, as in the acceleration
step proof. The tools then gave each register on it a free clock of its own, and the check failed
on a trace in which its registers did not sample together. The clock is now a port of the proof,
so every register of the check takes the same edges. In the acceleration step proof the core clock
and the start flag are the two registers on that wire, and their separate clocks only widen the
behaviour that the proof covers.

Faulty inputs
-------------

A copy of release 2.1 with ``prediction_switch`` left out of the enable of
``observables.prediction_gate`` was synthesized and compared with ``clk1`` and ``clk0`` set aside.
The check did not pass. It found 516 points that differ when the registers are paired by name,
the running prediction of the Ka channel (``u_ka.u_observables.range_rate``) among them, and named
both channels' prediction gates as suspects. Its result was no answer (exit 2) at the end of the
budget, not a difference (exit 1). Two more gates that each drop one load condition ended the same
way, so the faulty input of ``make equivalence-releases-fails`` is now a copy whose 512x32 wrappers
tie ``csb1`` low, which the check must report as a difference (exit 1).

================================================= ===================== ================== =======
Copy of release 2.1                               Result                Points that differ Time
================================================= ===================== ================== =======
unchanged                                         equivalent (exit 0)   none               15 s
``prediction_gate`` without ``prediction_switch`` no answer (exit 2)    516 by name        265 s
``channel.config_gate`` without the write to      no answer (exit 2)    26 by name         278 s
offset 0x05 (``carrier_gain``)
``observables.result_gate`` without               no answer (exit 2)    96 by name         264 s
``dump_delay[2]``, the load of the record
``csb1`` tied low in ``sram_512x32``              different (exit 1)    7                  17 s
================================================= ===================== ================== =======

All of these runs set aside ``clk1`` and ``clk0``. With the review's pins alone every copy fails on
the ``clk0`` pins, the unchanged one too. The seven points of the last copy are the ``csb1`` pins
of the seven 512x32 macros, and the check named those pins as suspects.

No reset is named, so every register of release 2.0 powers up free, and a difference counts only
where no start state of release 2.0 gives the value that the copy shows. A gate that drops a load
condition leaves a register holding where release 2.0 loads it from other registers, and a free
start state of release 2.0 can match that for as many cycles as the check searches. The check then
names the faulty gate and its registers as suspects (``u_ka.config_gate`` and
``u_ka.carrier_gain``, ``u_ka.u_observables.result_gate``) and ends with no answer. A tied pin of a
macro differs in the first cycle from every start state. Such a gate fault is therefore refused by
the comparison (any exit other than 0 fails it) but not shown as a difference.

Macro models in place of boxes
------------------------------

The comparison with only port 1 set aside was also tried with the behavioural models of both macro
types inside both designs, so that ``clk0`` is no compare point and the memory arrays (122,880 bits
over the eight macros) are compared through the outputs. The reference was release 2.0's RTL with
the models unchanged. Each model was synthesized on its own, its array built from flip-flops, and
read beside release 2.1's netlist in place of the macro library. ``clk1``, ``csb1`` and ``addr1``
were disconnected in both designs (``dout1`` is open in both), for the reason given under
Settings. The other settings were those of the table. The compare points are then the 83 outputs.

================================================== ===================== =========
Case                                               Result                Time
================================================== ===================== =========
whole design, budget 1,200 s                       no answer (exit 2)    1,172 s
one ``sram_512x32`` wrapper, budget 600 s          no answer (exit 2)    516 s
the same wrapper, with a copy of the model cut to  no answer (exit 2)    164 s
4 words on both sides
release 2.1's wrapper and 4-word model against     equivalent (exit 0)   0.4 s
its own netlist
================================================== ===================== =========

The whole-design run used 4 threads and at most 1.8 GB. The 4-word copy is only a diagnosis and
is not the model, and it fails in the same way, so the size of the arrays is not the cause.

The model registers every port 0 input (``csb0``, ``web0``, ``wmask0``, ``addr0``, ``din0``) on the
rising edge of ``clk0`` and reads or writes the array on the falling edge. In release 2.0 a
deselected edge loads ``csb0_reg`` with 1 and the other input registers with the values at the
pins. Release 2.1 removes that edge, so its input registers keep the values of the last access. The
array and ``dout0`` stay equal, and the kept values are never used, because the next rising edge
that passes the gate loads them before the falling edge reads them. The two states still differ
after every deselected cycle. The check takes a gate for an enable only where the registers behind
it hold their value in release 2.0 as well, so it listed the macro gate as a register without
partner, found the model's registers different with no output showing it, and found no relation
between the states. A copy of the model in which a deselected edge changes nothing would need other
input registers, not only a smaller array, and proving it equal to the model raises the same
question, so it was not made. The comparison therefore stays as recorded above, and what a macro
does on a deselected edge rests on the model and the bench.

Not checked
-----------

Shift mode, the behaviour in and out of reset, glitches and crossings, and what a macro does on a
deselected edge are outside this comparison. Release 2.1's netlist is the one of synthesis, not
the placed scan netlist. The proof of the gate enable covers the two wrappers of the RTL with the
latch model of the gate cell, not the kit's cell or the netlist, and whether the enable settles
before the clock edge is a matter of the gate enable path classes in timing. A macro's behaviour
on a deselected edge still rests on its model and the bench.
