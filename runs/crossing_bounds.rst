Crossing bounds in synthesis
============================

The first synthesis at ``RANGE_CORRELATORS`` = 77, with only the clocks and port budgets in the
functional constraints, estimated that the core clock was missed by 2.15 ns. Its latest path ran
across the X sample FIFO, from ``u_x_fifo.storage[2][2]`` to ``u_x_fifo.read_data[2]``. The lines
of the synthesis log are kept in ``tools/log_excerpts.rst``.

The FIFO word is written on the lane clock and read on the core clock, and the timer had timed it
as a synchronous path between two clocks that have no fixed phase. Because synthesis relaxes a
whole clock when one path misses it by far, the crossing also hid the real core paths.

Every crossing of the two sample FIFOs was then bounded with ``set_max_delay 10
-ignore_clock_latency`` and a ``set_false_path -hold``: both Gray pointers to their first
synchronizer stage, the overflow and break toggles to theirs, and the FIFO words to the read
register. The reset pins were bounded the same way. The flow now fails when any path between two
clocks has no bound (``check_crossings`` in ``flow/common.tcl``).

=================================== ===================== =====================================
Run                                 Miss at core_clk      Latest path
=================================== ===================== =====================================
without crossing bounds             2.15 ns               ``u_x_fifo.storage`` to ``read_data``
with crossing bounds                0.31 ns               ``ka_lane_data[0]`` to ``u_ka_capture.fall_half[0]``
=================================== ===================== =====================================

The remaining miss is the lane input timed against an ideal lane clock. It is met once the lane
clock has its insertion delay, and it was met after placement (see the table of runs). Both runs
were made on the RTL as it stood before its freeze.
