Interface
=========

Cittern-NAV is seen from outside through two digitizer lanes, a record stream, a register port, the exciter outputs and the scan
ports. Everything on this page can be checked at the pins. Internal buses named here are shared by the units and are given
so that the unit descriptions in the specification can refer to them.

Ports
-----

========================= ===== ========= ==========================================================================
Port                      Dir   Clock     Function
========================= ===== ========= ==========================================================================
``core_clk``              in              core clock, 75 MHz
``core_rst_n``            in    async     core reset, active low
``ka_lane_clk``           in              Ka digitizer forwarded clock, 60 MHz
``ka_lane_data[5:0]``     in    Ka lane   Ka sample halves, double data rate
``ka_lane_rst_n``         in    async     Ka lane reset, active low
``x_lane_clk``            in              X digitizer forwarded clock, 60 MHz
``x_lane_data[5:0]``      in    X lane    X sample halves, double data rate
``x_lane_rst_n``          in    async     X lane reset, active low
``rec_valid``             out   core      record stream beat valid
``rec_last``              out   core      third beat of a record
``rec_data[31:0]``        out   core      record stream beat
``rec_ready``             in    core      receiver accepts the beat
``reg_req``               in    core      register request
``reg_write``             in    core      1 for a write, 0 for a read
``reg_addr[7:0]``         in    core      register word address
``reg_wdata[31:0]``       in    core      write data
``reg_ack``               out   core      request done, one cycle
``reg_rdata[31:0]``       out   core      read data, valid with ``reg_ack``
``exc_ka_chip``           out   core      regenerated Ka range chip, 1 for +1
``exc_ka_carrier_lock``   out   core      Ka carrier lock
``exc_ka_range_lock``     out   core      Ka range lock
``exc_x_chip``            out   core      regenerated X range chip
``exc_x_carrier_lock``    out   core      X carrier lock
``exc_x_range_lock``      out   core      X range lock
``scan_clk``              in              scan shift clock, 25 MHz
``scan_mode``             in    static    1 in test, selects ``scan_clk`` on every clock root and disables resets
``scan_en``               in    scan      1 to shift
``scan_in[9:0]``          in    scan      chain inputs
``scan_out[9:0]``         out   scan      chain outputs
========================= ===== ========= ==========================================================================

In functional use ``scan_mode`` and ``scan_en`` are held low and ``scan_in`` is ignored.

Digitizer lanes
---------------

Each lane carries one 12-bit sample per lane clock cycle as two 6-bit halves, center-aligned with the forwarded clock. Pin
``*_lane_data[i]`` carries bit ``i`` of each half. Samples are two's complement, from -2048 to 2047. Each channel takes one
of four arrangements of a sample on its lane, set by ``FALLING_START`` and ``UPPER_SECOND`` in its ``CONTROL`` register
(added in release 1.2):

================= ================ ============================================ ============================================
``FALLING_START`` ``UPPER_SECOND`` Bits 11:6                                    Bits 5:0
================= ================ ============================================ ============================================
0                 0                rising edge                                  the falling edge that follows
0                 1                the falling edge that follows                rising edge
1                 0                falling edge                                 the rising edge that follows
1                 1                the rising edge that follows                 falling edge
================= ================ ============================================ ============================================

The first row is the reset value and the format of release 1.1. In the two falling-start formats the channel forms no
sample from the first lane cycle that it reads after a reset, after ``ENABLE`` rises or after a change to a falling-start
format, and a lane reset drops the half that was waiting for its partner. The specification of the channel's sample
format gives the rules, and the outcome of a change of format while the channel runs.

At the pins, data is valid from 1.5 ns before to 1.5 ns after every lane clock edge. The lane clock runs at up to 72 MHz and
may stop and restart at any time. The two halves of one lane clock cycle, rising edge first, enter the sample FIFO as one
word on the next rising edge. In a falling-start format the lane clock must therefore give one more full cycle after the
last sample of a burst before it stops.

Each lane feeds a 16-entry FIFO into the core clock. The core side reads at most one sample per core cycle, and always
reads when the FIFO is not empty, so the FIFO fills only if the lane clock runs faster than the core clock. A sample that
arrives at a full FIFO is dropped and sets the channel's ``overflow`` status bit.

Register port
-------------

The register port is a request/acknowledge interface on ``core_clk``. The requester raises ``reg_req`` with ``reg_write``,
``reg_addr`` and, for a write, ``reg_wdata``, and holds all four unchanged until it samples ``reg_ack`` high. The block raises
``reg_ack`` for exactly one cycle per request, at the earliest two cycles after the first cycle in which ``reg_req`` is
high. For a read, ``reg_rdata`` is valid in that cycle and zero in every other cycle. The requester lowers ``reg_req`` in the
cycle after ``reg_ack``. The block treats ``reg_req`` as a new request only after it has been low for at least one cycle, so
one transfer takes at least four cycles.

Counting the first cycle with ``reg_req`` high as cycle 0, a global register, or an address with no register,
acknowledges in cycle 2, and a register of another block in cycle 3 at the earliest. Accesses that wait for a shared
resource take longer, as their register tables say. There is no time-out: every request is acknowledged. A request to an address with no register acknowledges, reads
zero and has no effect.

While the core logic is in reset, ``reg_ack`` stays low and no request is taken. A request that is raised during reset, or in
the first cycle after ``core_rst_n`` rises, is acknowledged once the core logic has left reset.

Record stream
-------------

Each record is three 32-bit beats, word 0 first, with ``rec_last`` high on the third. A beat is transferred in a cycle in
which ``rec_valid`` and ``rec_ready`` are both high. Once ``rec_valid`` is high, it and ``rec_data`` and ``rec_last`` stay
unchanged until the beat is transferred. ``rec_ready`` may be low for any number of cycles.

A core reset ends the stream at once. A record that was partly sent is not completed, so the receiver discards beats up to
the next ``rec_last`` it has not yet seen, and realigns on the beat after it. After a reset, the first beat sent is word 0 of
a record.

Each channel's records are sent in the order in which they were written. When both channels have records waiting, the
channel that did not send the previous record goes first. If the receiver holds ``rec_ready`` low for so long that a
channel writes 512 records past the oldest unsent one, the oldest unsent records of that channel are overwritten and
counted in that channel's ``records_lost`` register, and the stream goes on with the oldest record still held.

Record format
-------------

A channel writes one record at the end of each integration interval (a dump).

==== ======= ====================================================================================================
Word Bits    Field
==== ======= ====================================================================================================
0    31:0    ``time_tag``: core clock cycles since the core logic left reset, modulo 2^32, at the dump
1    31:0    ``carrier_phase``: accumulated carrier phase in cycles, 20 integer and 12 fraction bits, modulo 2^20 cycles
2    31:12   ``code_phase``: range code phase in chips, 0 to 1,009,469
2    11:8    ``chip_fraction``: the chip NCO phase, top four bits
2    7       ``band``: 0 for Ka, 1 for X
2    6       ``carrier_lock`` at the dump
2    5       ``range_lock`` at the dump
2    4       ``discontinuity``: the first record after a break (see the specification)
2    3:0     ``sequence``: record count of the channel modulo 16
==== ======= ====================================================================================================

Each record covers exactly the number of samples set in the channel's ``integration`` register at the start of its
interval. The sample rate over a run is that count times the number of records, over the span of the time tags.

Exciter outputs
---------------

``exc_*_chip`` carries the channel's regenerated range chip for the prompt sample, registered, one per core cycle in which a
sample is processed. ``exc_*_carrier_lock`` and ``exc_*_range_lock`` are the channel's lock flags. All six are driven from
registers clocked by ``core_clk``. After a break, all three outputs of the channel are low until samples return and the lock
detectors assert again.

Address map
-----------

``reg_addr`` is a word address.

============ ========================================
Range        Block
============ ========================================
0x00 - 0x0F  global
0x10 - 0x3F  Ka channel, offsets 0x00 to 0x2F
0x40 - 0x6F  X channel, offsets 0x00 to 0x2F
0x70 - 0x7F  record buffers and stream
0x80 - 0x9F  navigation filter
0xA0 - 0xFF  none
============ ========================================

Inside the block an access reaches its unit as a one-cycle request on the configuration bus below, with the offset within
the block.

.. include:: registers_global.rst

.. include:: registers_channel.rst

.. include:: registers_records.rst

.. include:: registers_filter.rst

Configuration bus
-----------------

Each block with registers has these ports, on ``core_clk``:

================ ===== ==========================================================================
Signal           Dir   Function
================ ===== ==========================================================================
``cfg_req``      in    one-cycle request to this block
``cfg_write``    in    1 for a write, valid with ``cfg_req``
``cfg_addr``     in    word offset within the block, valid with ``cfg_req``
``cfg_wdata``    in    write data, valid with ``cfg_req``
``cfg_ack``      out   one-cycle acknowledge, at least one cycle after ``cfg_req``
``cfg_rdata``    out   read data, valid with ``cfg_ack``, zero otherwise
================ ===== ==========================================================================

The register port has at most one request outstanding, and every block acknowledges each request exactly once.
