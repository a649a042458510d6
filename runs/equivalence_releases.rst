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
clocks                           all four, pulse rule    glitches and crossings are not judged
                                 off
open values of the RTL           any value               case defaults that the RTL leaves open
================================ ======================= ==============================================

A pin is set aside by leaving it unconnected in copies of both designs. The run used 4 threads and
a budget of 300 s for each step.

Results
-------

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
difference is intended (the port 0 clock gate of every SRAM wrapper), but the specification does
not name it among the differences of the comparison, so it stays open as a fault of the comparison
until the review decides.

In release 2.1 the gate's enable is the wrapper's ``enable``, and ``csb0`` is high unless
``enable`` is high and ``scan_en`` low. With ``scan_en`` low, every edge that the gate removes is
one in which release 2.0 also holds ``csb0`` high, and the ``csb0`` pins were compared and are
equal. That a macro leaves its contents and read data unchanged on a deselected edge is a
property of the macro model, which this comparison does not check. With ``clk0`` also set aside,
every other point is proved equal.

Faulty input
------------

A copy of release 2.1 with ``prediction_switch`` left out of the enable of
``observables.prediction_gate`` was synthesized and compared with ``clk1`` and ``clk0`` set aside.
The check did not pass. It found 516 points that differ when the registers are paired by name,
the running prediction of the Ka channel (``u_ka.u_observables.range_rate``) among them, and named
both channels' prediction gates as suspects. Its result was no answer (exit 2) at the end of the
budget, with none of the 546 points decided, not a difference (exit 1): with the reset held inactive every register starts free, and
the check could not build a trace from power-up to an output that no start state of release 2.0
matches. With the review's pins alone the faulty copy also fails, on the ``clk0`` pins, so only
the comparison with ``clk0`` set aside tells this fault from the intended gates.

Not checked
-----------

Shift mode, the behaviour in and out of reset, glitches and crossings, and what a macro does on a
deselected edge are outside this comparison. Release 2.1's netlist is the one of synthesis, not
the placed scan netlist.
