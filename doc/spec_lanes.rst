Clock roots
-----------

Each functional clock enters through a ``clock_mux`` instance placed beside its pin. The mux passes the pin clock while
``scan_mode`` is low and ``scan_clk`` while it is high. The three outputs are the only clocks of the block.

================ ===================== =================================================
Internal clock   Source pin            Mux instance
================ ===================== =================================================
``clk_core``     ``core_clk``          ``u_core_clock_mux``
``clk_ka_lane``  ``ka_lane_clk``       ``u_ka_lane_clock_mux``
``clk_x_lane``   ``x_lane_clk``        ``u_x_lane_clock_mux``
================ ===================== =================================================

``clock_mux`` wraps a ``sky130_fd_sc_hd__mux2_1`` cell and ``clock_gate`` wraps a ``sky130_fd_sc_hd__sdlclkp_1`` cell
whose test enable is ``scan_en``. ``sync_dual_flop`` is two flops in series, both cleared by its reset. ``reset_sync``
is two flops that are cleared asynchronously by the reset input and released by the second clock edge after it rises.
While ``scan_mode`` is high, the reset input of ``reset_sync`` is held off and its output is forced high, so that no
reset acts during test and its flops shift like any other.

Lane capture
------------

Each lane has 12 capture flops clocked by its lane clock. Six rising-edge flops (``rise_half``) take the pins on every
rising edge, and six falling-edge flops (``fall_half``) take them on every falling edge. The sample is
``{rise_half, fall_half}``, so bits 11:6 come from a rising edge and bits 5:0 from the falling edge after it. The sample
is written into the sample FIFO on the next rising edge, at which ``rise_half`` already takes the first half of the
sample after it. A flag flop (``half_valid``) is set on each rising edge that captures a valid first half, and a write
happens on a rising edge only when the flag is set. The capture flops take the pins on every edge, whatever the lane
reset does, and are cleared only by the core reset synchronized into the lane domain, so that each pin reaches its two
flops through one input buffer and the twelve data paths of a lane match. These 12 flops are the ones placed at the
lane pins.

The lane reset pin is not used as a reset of any flop. It enters a ``sync_dual_flop`` clocked by the lane clock, as
data, and the synchronized level is ``lane_reset_active``. While ``lane_reset_active`` is high, every rising edge clears
``half_valid`` and no sample is written. The capture flops go on sampling the pins, and what they hold is never
written. Both synchronizer
flops are cleared only by the core reset synchronized into the lane domain, which leaves ``lane_reset_active`` high, so a
lane leaves a core reset in the same state as after its own reset. ``lane_reset_active`` is forced low while
``scan_mode`` is high. The lane capture also gives ``lane_reset_started``, high in the first lane clock cycle in which
``lane_reset_active`` is high after it was low, so a lane that leaves a core reset gives no ``lane_break``. The sample
FIFO uses it for its break toggle.

``lane_reset_active`` rises on the second rising edge that samples the pin low, or on the third if the first sample is
caught in transition, and falls in the same way after the pin rises. The edge at which it falls still clears
``half_valid``. The first sample written after a lane reset is the one whose first half arrives on the next rising edge. The
sample whose first half was captured on the edge at which ``lane_reset_active`` rises is lost, and the sample before it
is written.

Because a sample is written on the rising edge after its falling half, the lane clock must give one more rising edge
after the last sample of a burst before it stops. The pins may carry anything during that edge.

Sample FIFO
-----------

The sample FIFO is the asynchronous FIFO of Clash.Explicit.Synchronizer, the module documentation of
dualFlipFlopSynchronizer and asyncFIFOSynchronizer, with its storage in flops instead of a RAM. It holds 16 entries of 12
bits. Each side counts its accesses in a 5-bit pointer, held as the Gray code in a register (``write_gray``,
``read_gray``) and as the low four binary bits (``write_binary``, ``read_binary``), which address the storage. The top
binary bit equals the top Gray bit and is not kept twice. Each Gray pointer crosses to the other side through a
``sync_dual_flop``. The full and empty flags are
registers, computed from the next pointer of their own side and the synchronized pointer of the other side.

========================================= ============ ===============================================================
Register                                  Clock        Function
========================================= ============ ===============================================================
``storage``                               lane         16 entries of 12 bits, no reset
``write_binary``, ``write_gray``          lane         write pointer
``full``                                  lane         set when the next write Gray pointer equals the synchronized
                                                       read Gray pointer with its two top bits inverted
``u_read_gray_sync.first_stage``, ``.q``  lane         read Gray pointer synchronizer
``overflow_toggle``, ``break_toggle``     lane         event toggles
``read_binary``, ``read_gray``            core         read pointer
``empty``                                 core         set when the next read Gray pointer equals the synchronized
                                                       write Gray pointer or ``lane_ready`` is low, 1 after reset
``u_write_gray_sync.first_stage``, ``.q`` core         write Gray pointer synchronizer
``u_lane_ready_sync.first_stage``, ``.q`` core         lane reset release synchronizer, output ``lane_ready``
``read_valid``, ``read_data``             core         the sample read in the previous cycle
========================================= ============ ===============================================================

A write request from the lane capture is taken when ``full`` is low. The read side reads whenever ``empty`` is low, at
most once per core cycle, and never stalls. The core side trusts the lane side only after it has seen the lane domain
leave reset. The output of the lane domain's ``reset_sync`` (``rst_n_ka_lane`` or ``rst_n_x_lane``) is passed into the
core clock by ``u_lane_ready_sync``, and while its output ``lane_ready`` is low, ``empty`` is held at 1 and no lane
event is pulsed. A sample written before ``lane_ready`` rises waits in the FIFO. A read presents the sample on
``read_data`` with ``read_valid`` high for one cycle, in the cycle after the read. When the FIFO was empty, a sample
written on a lane clock edge is presented with ``read_valid`` after the fourth core clock edge that follows, or the
fifth if the first synchronizer stage catches the pointer in transition. The core side can then read one sample per
cycle. The read side therefore keeps up with any lane clock slower than the core clock (72 MHz against 75 MHz is carried
with no loss), and the FIFO holds only the samples in flight across the synchronizers.

The Gray pointer registers and the first synchronizer stages are the endpoints of the Gray bus constraint. It allows at
most 10 ns from ``write_gray`` to ``u_write_gray_sync.first_stage`` and from ``read_gray`` to
``u_read_gray_sync.first_stage``, with at most 3 ns between the bits of one bus. The read of ``storage`` by the core clock is safe because an entry is read
only after its write is seen through the synchronized write pointer.

Lane events
~~~~~~~~~~~

Two events of the lane domain are reported to the channel as one-cycle pulses in the core domain. The lane side flips a
toggle flop on each event. The core side synchronizes the toggle with a ``sync_dual_flop`` and pulses when the
synchronized value differs from its value one cycle earlier and ``lane_ready`` is high. The pulse is high after the
third core clock edge that follows the lane edge that flipped the toggle, or the fourth.

==================== ====================================================== ==================
Pulse                Lane-domain event                                      Toggle
==================== ====================================================== ==================
``lane_break``       ``lane_reset_active`` rises                            ``break_toggle``
``overflow_event``   a write request meets a full FIFO and is dropped       ``overflow_toggle``
==================== ====================================================== ==================

Two events less than about two core cycles apart can give a single pulse, so ``overflow_event`` reports that samples
were dropped but does not count them. An overflow can only happen when a lane clock runs faster than the core clock.

Clock domain crossings
----------------------

Every signal that crosses between the clock domains is listed here.

============================================= ============= ============= ==============================================
Signal                                        From          To            Scheme
============================================= ============= ============= ==============================================
``write_gray``                                lane          core          ``u_write_gray_sync``, Gray code
``read_gray``                                 core          lane          ``u_read_gray_sync``, Gray code
``storage``                                   lane          core          read only where ``empty``, from the
                                                                          synchronized write pointer, allows it
``overflow_toggle``, ``break_toggle``         lane          core          ``u_event_sync``, toggles
``rst_n_ka_lane``, ``rst_n_x_lane``           lane          core          ``u_lane_ready_sync``, level
``ka_lane_rst_n``, ``x_lane_rst_n``           pin           lane          ``u_lane_reset_sync`` in the lane capture
``core_rst_n``                                pin           all three     ``reset_sync`` in each domain
``reg_*``, ``rec_ready``                      pin           core          timed against ``core_clk``, no crossing
============================================= ============= ============= ==============================================

Resets
------

The block has three reset pins, all active low. ``core_rst_n`` is released into each of the three clock domains by its
own ``reset_sync``. The lane reset pins act only through the data synchronizer of the lane capture. No lane reset clears
a core-domain flop.

===================== ======================= ======================= ==============================================
Reset pin             Synchronizer            Output                  Clears asynchronously
===================== ======================= ======================= ==============================================
``core_rst_n``        ``u_core_reset_sync``   ``rst_n_core``          every core-domain flop with a reset
``core_rst_n``        ``u_ka_reset_sync``     ``rst_n_ka_lane``       Ka FIFO write side, event toggles, lane reset
                                                                      synchronizer, ``half_valid``
``core_rst_n``        ``u_x_reset_sync``      ``rst_n_x_lane``        the same for the X lane
``ka_lane_rst_n``     ``u_ka_capture``        ``lane_reset_active``   nothing, it acts synchronously
``x_lane_rst_n``      ``u_x_capture``         ``lane_reset_active``   nothing, it acts synchronously
===================== ======================= ======================= ==============================================

Minimum lengths
~~~~~~~~~~~~~~~

=================== ================================================ ===========================================
Reset pin           Minimum low time                                 Clocks that must run while it is low
=================== ================================================ ===========================================
``core_rst_n``      4 periods of the slowest running functional       none
                    clock, which is 67 ns with the lanes at 60 MHz
``ka_lane_rst_n``   4 periods of the Ka lane clock                   the Ka lane clock
``x_lane_rst_n``    4 periods of the X lane clock                    the X lane clock
=================== ================================================ ===========================================

The core reset is asserted asynchronously in all three domains, and every flop it clears is cleared at once, including
the synchronizers, toggles and pipeline valid flags that hold a transfer between clocks. No clock has to run while it is
low, and a stopped lane clock does not lengthen it. Each domain leaves reset on the second edge of its own clock after
``core_rst_n`` rises. The minimum of four periods is twice the depth of the reset synchronizers, so that each running
domain is seen in reset by its own clock before the release. Flops without a reset (the FIFO storage, the read data flops of the SRAM wrappers) hold data that is never used before it is written again.

A simulator applies the asynchronous clear only on a falling edge of the reset net. From a random start state, the
output of a reset synchronizer can already be low when ``core_rst_n`` falls, and its domain is then cleared only on its
first clock edge. A lane whose clock is stopped then keeps its start state until the clock runs. The core side does not
read it in that time, because the sample FIFO waits for ``lane_ready``, and the clock gate of the filter datapath is
open during reset so that the flops behind it are cleared by a clock edge. The outcome therefore does not depend on
the start state, provided that ``core_rst_n`` has a falling edge after time zero, which clears the reset synchronizers
themselves, and that the core clock runs while it is low.

A lane reset acts only while its lane clock runs. It must cover two rising edges to pass the synchronizer with
certainty, and ``lane_reset_active`` then stays high for at least two more, which clears ``half_valid`` and blocks the
sample in progress. Four lane clock periods cover this. A lane reset given while the lane clock is stopped takes
effect when the clock restarts, if the pin is still low.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the whole core domain: both channels, the filter, the record buffers, the record stream, the
register port and the time tag. It also clears the write side of both sample FIFOs and sets both lanes into lane reset
through their synchronizers, so no sample is written while it is low. Samples held in the FIFOs are discarded.

After ``core_rst_n`` rises, the core logic leaves reset on the second core clock edge, and ``time_tag`` counts from 0 in
the first cycle out of reset. A lane leaves reset on its second lane clock edge and releases ``lane_reset_active`` two
edges later if its lane reset pin is high. The first sample is written on the rising edge after the next one. Because
this takes at least six lane clock edges and the core side needs two core clock edges, the read side is always out of
reset before the first write. ``lane_ready`` is high after the second core clock edge that follows the release of the
lane, or the third.

Records held in the record buffers are no longer sent after a core reset, because the pointers and counts are cleared.
The SRAM contents are not cleared, so they can still be read through the register window until they are overwritten.

Lane reset alone
~~~~~~~~~~~~~~~~

A lane reset blocks writes into the FIFO of that lane. It does not touch the FIFO pointers,
so the core side reads out the samples already written and then finds the FIFO empty. When ``lane_reset_active`` rises,
the channel receives one ``lane_break`` pulse, which it treats as a break. In a falling-start sample format the channel
also drops the half that it holds from the last word before the break, at the same point at every phase, as the
channel's sample format describes. Nothing else in the core domain is affected, and the other lane carries on.

No transfer during reset
~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset:

- A lane writes no sample while its lane domain is in core reset or ``lane_reset_active`` is high.
- The register port keeps ``reg_ack`` low and takes no request while the core logic is in reset. A request held through
  the reset is taken in the second cycle out of reset. A request in progress when the reset is asserted is dropped, and
  is taken again from the start if the requester still holds it.
- The record stream keeps ``rec_valid`` low while the core logic is in reset, and its first beat after reset is word 0
  of a record.
- The exciter outputs are low while the core logic is in reset.

In scan mode every ``reset_sync`` output is forced high and ``lane_reset_active`` is forced low.

Register port
-------------

The register port takes ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` into flops at the pins on every core
clock edge, and drives ``reg_ack`` and ``reg_rdata`` from flops. All its decisions use the registered inputs, one cycle
after the pins. A request starts in a cycle in which the registered ``reg_req`` is high, no request is in progress, and
the registered ``reg_req`` has been low since the last request started. The input flops are cleared by the reset, so a
request raised during reset starts in the second cycle out of reset. A ``TIME_TAG`` read held through the reset
therefore returns 1, with ``reg_ack`` in the third cycle out of reset.

Counting the first cycle in which ``reg_req`` is high at the pin as cycle 0, the request starts in cycle 1. A global
register, or an address with no register, is served in cycle 1 and ``reg_ack`` is high in cycle 2. A request to any other
block is passed on as a one-cycle ``cfg_req`` in cycle 1, and ``reg_ack`` is high in the cycle after that block's
``cfg_ack``. With a block that acknowledges in the cycle after ``cfg_req``, ``reg_ack`` comes in cycle 3. The read data of
the block is registered into ``reg_rdata`` with ``reg_ack``. After a write, and in every cycle without ``reg_ack``,
``reg_rdata`` is zero.

The configuration buses carry ``reg_write`` and ``reg_wdata`` straight from the input flops, with the offset below. The
requester holds them until ``reg_ack``, so they stay valid for as long as a block needs them.

============= ========================= ============= ======================================
Address       Configuration bus         Offset bits   Acknowledge
============= ========================= ============= ======================================
0x00 - 0x0F   global, in the port       4             ``reg_ack`` in cycle 2
0x10 - 0x3F   ``u_ka``                  6             ``reg_ack`` one cycle after ``cfg_ack``
0x40 - 0x6F   ``u_x``                   6             ``reg_ack`` one cycle after ``cfg_ack``
0x70 - 0x7F   records                   4             ``reg_ack`` one cycle after ``cfg_ack``
0x80 - 0x9F   ``u_filter``              5             ``reg_ack`` one cycle after ``cfg_ack``
0xA0 - 0xFF   none                      none          ``reg_ack`` in cycle 2, reads zero
============= ========================= ============= ======================================

The records bus is split in two by offset bit 3. Offsets 0x0 to 0x7 go to ``u_ka_records`` and 0x8 to 0xF to
``u_x_records``, each with a 3-bit offset.

The time tag is a 32-bit counter in the register port. It is 0 in the first core cycle out of reset, counts every core
cycle after that, and wraps at 2^32. It is the ``time_tag`` input of both channels and of the filter.

Record buffers
--------------

Each band has one record buffer, ``u_ka_records`` and ``u_x_records``, with three ``sram_512x32`` instances
(``u_word0``, ``u_word1``, ``u_word2``) that hold word 0, 1 and 2 of a record in the same slot. A record from the
channel is written into all three in the cycle of its ``record_valid`` strobe, at the slot of the write pointer, which
then steps. The buffer is circular over 512 slots and counts the unsent records between its read pointer and its write
pointer, from 0 to 512.

The SRAM port serves one access per cycle, in this order of priority:

1. a record write,
2. a read for the register window,
3. a read for the record stream.

A read returns its data in the second cycle after the cycle in which it was presented. A read that waits behind a write
is presented in a later cycle, so a read that meets a write of the same slot returns the new record.

============================================================== ===========================================================
Requests that meet                                             Outcome
============================================================== ===========================================================
record write and window read or stream read in one cycle       the write goes first, the read is presented in the next
                                                               free cycle and returns the new record if the slot is the
                                                               same
window read and stream read in one cycle                       the window read goes first
record write while 512 records are unsent                      the oldest unsent record is overwritten, the read pointer
                                                               steps past it and ``RECORDS_LOST`` counts it
stream read of a slot, then a record write into it             the stream gets the old record, which it had already read
write of ``RECORDS_LOST`` and a lost record in one cycle       the register takes the written value plus one
============================================================== ===========================================================

The stream reads a record by raising a fetch request. The buffer presents the read at the read pointer in a free cycle,
steps the read pointer and lowers the unsent count in that cycle, and returns the 96-bit record with a one-cycle
``fetch_valid`` two cycles later. A record counts as sent once it has been read for the stream.

The register window reads any slot for software. A write to ``WINDOW_ADDRESS`` presents a read of that slot in a free
cycle and is acknowledged once the three ``WINDOW_WORD`` registers hold the record. A slot that has not been written
since power-up reads an undefined value. The registers are listed under the record registers.

Record stream
-------------

The record stream sends records from the two record buffers as three beats each, word 0 first, with ``rec_last`` on the
third. It fetches one record at a time into its own registers, with word 0 in the ``rec_data`` flops and words 1 and 2
in two holding registers. Each beat transferred moves the next word into ``rec_data``. After the third beat,
``rec_valid`` falls and the stream fetches the next record. Records are separated by at least four cycles with
``rec_valid`` low, so the stream carries up to one record every seven cycles. With the buffer's port free, ``rec_valid``
rises in cycle ``d + 8`` of a record's dump when the stream is idle, and otherwise in the fifth cycle after the last
beat of the record before. A record write or a window read in the cycle of the fetch delays it by one cycle each. The
stream has no registers of its own on the configuration bus.

When both buffers hold unsent records, the stream takes the band that did not send the previous record, and Ka first
after a reset. When only one does, it takes that one. Within a band, records are sent in the order they were written.

``rec_valid``, ``rec_last`` and ``rec_data`` are flop outputs. ``rec_ready`` is used only as the load enable of those
flops and of the stream state, ANDed with ``rec_valid``. It cannot be delayed by a flop of its own, because the interface
transfers a beat in every cycle in which both signals are high, and the stream must change its outputs at the end of
that cycle.

A core reset clears the stream at once. A record that was partly sent is dropped, since it has already left its buffer,
and the receiver realigns at the next ``rec_last``.

Exciter outputs
---------------

The six exciter outputs are registered in the top level from the channels' ``chip``, ``carrier_lock`` and
``range_lock``, one core cycle after the channel outputs. The registers are cleared by the core reset, and they are kept
apart from the channels so that the layout can place them at the north edge.

Scan
----

The block has ten scan chains, which are stitched in the layout. In the RTL, ``scan_in`` is not connected and
``scan_out`` is tied low. ``scan_en`` reaches the test enable of every clock gate.
