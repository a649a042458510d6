Equivalence job
===============

The equivalence check compares the netlist after detailed placement, with its scan flops, chains
and repair buffers, against a word-level reference of the RTL. The scan outputs are taken off both
sides and ``scan_en`` is held at 0.

The first job named the four clocks, ``control_rule: off``, ``golden_x: free`` and no hints. It
ended without an answer after 177 s, because no relation between the registers was found, and the
check asked for the reset to be named. The reference also reported values that the RTL left
open at the time (reads past the end of the range code tables), which a ``golden_x: free`` check
must match exactly.

The job was changed in three ways: the stages that synthesis writes are given as hints,
``core_rst_n`` is named as the reset (held for 4 cycles, which the ``replace`` mode needs), and
``golden_x: dont_care`` lets an open value of the RTL take any value. The check then proved the
placed netlist equivalent, with the registers matched freely, ``scan_en`` held at 0, the run
starting from the reset and the eight macros compared at their pins.

A later run that took its reference from RTL edited after synthesis ended inconclusive after
941 s. Synthesis and the reference now read one copy of the RTL, taken when synthesis starts.

============================================= ========================= ===========
Job                                           Verdict                   Time
============================================= ========================= ===========
no hints, no reset, ``golden_x: free``        inconclusive              177 s
reset named without ``reset_cycles``          job refused (exit 4)      0 s
hints, reset for 4 cycles, ``dont_care``      equivalent                under 20 s
reference from later RTL                      inconclusive              941 s
reference from the copy of synthesis          equivalent                under 20 s
============================================= ========================= ===========

Glitches, crossings and the scan paths are not judged by this check (``control_rule: off``,
``scan_en`` held), and the macros are compared at their pins only. The verdicts as the check
printed them are kept in ``tools/log_excerpts.rst``.
