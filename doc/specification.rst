Cittern-NAV specification
=========================

Cittern-NAV is the dual-band Doppler, regenerative-ranging and navigation-filter block of a deep-space transponder. Two
identical receive channels, Ka band and X band, each take real 12-bit IF samples at 60 Msps from their own digitizer, track
the carrier and the CCSDS pseudo-noise ranging code, regenerate the range chips for the exciter and write time-tagged
observation records. A shared six-state navigation filter runs on the residuals of both channels against an uplinked
prediction, on one pipelined FP32 fused multiply-add, and its rate estimate aids both carrier loops. The block is one flat
level, ``cittern_nav``, on sky130hd with eight SRAM macros and about 38,000 cells, clocked at 75 MHz.

The pins, protocols, record format and register map are given in the interface description. This document gives the
behaviour behind them.

Block diagram
-------------

Each lane is captured on both edges of its forwarded clock and written into a 16-entry sample FIFO, which carries one
12-bit sample per lane clock cycle into the core clock. In the core domain each channel processes at most one sample per
cycle in a fixed pipeline with no back-pressure:

======================= ==========================================================================================
Unit                    Function
======================= ==========================================================================================
``lane_capture``        double data rate capture of six pins into one 12-bit sample per lane clock cycle
``sample_fifo``         16-entry FIFO with Gray pointers and dual-flop synchronizers into the core clock
``carrier_nco``         carrier phase and frequency, advanced once per processed sample in one core cycle
``carrier_mixer``       sine and cosine lookup and two multipliers
``carrier_correlators`` early, prompt and late I and Q accumulators, dumped once per integration interval
``carrier_loop``        discriminator, loop filter and rate aid, new NCO word at a fixed latency after each dump
``chip_loop``           chip NCO and early-minus-late chip tracking
``range_code``          the six component sequences, the code phase and the regenerated chip
``range_correlators``   ``RANGE_CORRELATORS`` correlators that acquire the code phase
``observables``         time-tagged Doppler and range counters, prediction, residuals and records
``record_buffer``       three 512x32 macros per band holding the latest 512 records
``record_stream``       three-beat records to the telemetry processor
``register_port``       register access on the core clock and the time base
``nav_filter``          six-state filter sequencer, state and covariance macro, history macro
``fp32_fma``            pipelined FP32 fused multiply-add
======================= ==========================================================================================

Every macro sits behind a wrapper (``sram_512x32``, ``sram_256x32``), and so do the clock multiplexers (``clock_mux``),
clock gates (``clock_gate``) and synchronizers (``sync_dual_flop``, ``reset_sync``).

Sizes and rates
---------------

At 60 Msps a channel receives 0.8 samples per core cycle. The pipeline accepts one sample per cycle, so 72 Msps is
carried with no loss. The sample FIFO only has to cover the synchronizer latency of the Gray pointers (two core cycles
plus one of the write side) and the phase drift between the clocks. Sixteen entries hold more than five times that.

``RANGE_CORRELATORS`` sets the number of range correlators per channel. With 77, every one of the 77 component phases has
its own correlator and acquisition takes one correlation interval. With fewer, the correlators are time-shared and
acquisition takes two intervals. The value is chosen at the first synthesis so that the cell count comes nearest 38,000,
as the run records show.

Clocks
------

======================== ============================ ====================== ============================================
Clock                    Period                       Uncertainty (hold,     Tree limits
                                                      setup)
======================== ============================ ====================== ============================================
``core_clk``             13.333 ns (75 MHz)           0.05 ns, 0.40 ns       insertion 3.5 ns, skew 0.6 ns
``ka_lane_clk``          16.666 ns (60 MHz), DDR      0.05 ns, 0.35 ns       insertion 3.0 ns
``x_lane_clk``           16.666 ns (60 MHz), DDR      0.05 ns, 0.35 ns       insertion 3.0 ns
``scan_clk``             40 ns (25 MHz), shift only   0.05 ns, 0.40 ns       the trees above
======================== ============================ ====================== ============================================

The three functional clocks are asynchronous to each other. Every clock root is a ``clock_mux`` beside its pin that
selects ``scan_clk`` while ``scan_mode`` is high. There are two modes: ``func`` with ``scan_mode`` and ``scan_en`` low,
and ``shift`` with both high.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``clock_gate`` wrapper with ``test_enable`` on ``scan_en``, so every gate passes the clock in each
shift cycle. A gate whose registers take a reset value is also open while the core reset is asserted. Gate enables come
from registers through a few gates, because the gate copies at the leaves of the clock tree see the clock earlier than
the registers do. Only core registers and the macros are gated. The lane domains and the synchronizers run on their
free clocks. Releases 1.0 to 2.0 have the first three gates of the table. Release 2.1 adds the others, which cut the
clock power of registers that change once per dump, per update or per register access.

============================================ =================================================== ====================================================
Gate                                         Registers                                           Enable
============================================ =================================================== ====================================================
``nav_filter.datapath_gate``                 FMA pipeline, operands, result, seed, converted     filter busy, or reset
                                             aid words, copies of the channel inputs
``range_correlators.u_bank_gate``            range correlator bank                               a pass or a search runs
``channel.config_gate``                      channel configuration, offsets 0x00 and 0x03 to     a register write to the channel, or reset
                                             0x23
``observables.prediction_gate``              running prediction (range, Doppler and their        ``dump``, a prediction load or a prediction switch,
                                             rates), the differences taken at a dump, the time   or reset
                                             tag at a dump, the switch steps in fixed point
``observables.result_gate``                  residuals in fixed point, residual holds and        dump delay 1, 2, 6, 7 or 8, switch delay 5 or 6, or
                                             outputs, the record, the switch step outputs        reset
``record_buffer.window_gate``                the register window's record                        the second stage of a window read, or reset
``nav_filter.update_gate``                   update count, kinds of the last update, aid words   the last cycle of an update, or reset
``sram_512x32.macro_gate``,                  port 0 clock of the macro                           the wrapper's ``enable``
``sram_256x32.macro_gate``
============================================ =================================================== ====================================================

Each register behind a gate keeps its own load condition, and the gate's enable covers every such condition, so a
gate changes no register value. Valid flags, counters and every register that can change in any cycle stay on the
free clock. The macro's read register and its pending flag stay on the free clock, and the read data is still
registered in the cycle after the read.

Macros in shift. No shift cycle reads or writes a macro. The macro gate is open in shift like every other gate, so each
SRAM wrapper holds ``csb0`` high while ``scan_en`` is high, and the macro contents after a shift are those before it.
Port 1 of every macro is unused (``csb1`` high, ``addr1`` zero), and from release 2.1 its clock ``clk1`` is tied low.

Release 2.1 differs from release 2.0 in three ways that the equivalence of the two RTL versions must leave out:

* the ``clk1`` pins of the eight macros are tied low, where release 2.0 clocks them with the core clock;
* the ``clk0`` pins of the eight macros see the core clock edge only in a cycle in which the wrapper's ``enable`` is
  high, so every edge at which ``csb0`` is low reaches the macro. Release 2.0 also clocks the deselected cycles, in
  which ``csb0`` is high and the macro does nothing;
* a register that a gate loads in reset where release 2.0 held it. Release 2.1 has none, because every register behind
  a new gate has an asynchronous reset and keeps its load condition, but the comparison holds the reset inactive so that
  it does not depend on that.

In shift, release 2.1 also deselects the macros, which release 2.0 does not. The comparison is made in the functional
mode, with ``scan_en`` low.

Lane timing budget
~~~~~~~~~~~~~~~~~~

Lane data is valid from 1.5 ns before to 1.5 ns after each lane clock edge at the pins. Timed against the preceding
opposite edge of the clock pin, half a period (8.333 ns) earlier, the input delay lies between 1.5 ns and
8.333 - 1.5 = 6.833 ns. With a lane clock insertion delay ``L`` to a capture flop and a data delay ``d`` to it, setup holds
when ``d - L`` is below 8.333 - 6.833 - 0.35 = 1.15 ns less the flop's setup time, and hold when ``d - L`` is above
-1.5 + 0.05 = -1.45 ns plus its hold time. The capture flops are therefore placed at the lane pins with a short lane
clock tree and matched data routes, and the spread of ``d - L`` over a lane's 12 capture flops must not exceed 0.6 ns.

.. include:: spec_lanes.rst

.. include:: spec_channel.rst

.. include:: spec_filter.rst

.. include:: floorplan.rst
