Channel registers
-----------------

The table applies to both channels, at base 0x10 for Ka and 0x40 for X. Offsets 0x13 and 0x28 to 0x2F have no
register, and bits not named read 0. Every access is acknowledged in the cycle after its request on the configuration
bus. A written value takes effect from the cycle of the acknowledge, and a read returns the value of the request cycle.

====== ============================ ====== ========== ======================================================================
Offset Name                         Access Reset      Fields
====== ============================ ====== ========== ======================================================================
0x00   ``CONTROL``                  RW     0x00000000 bit 0 ``ENABLE``, the channel processes samples. Bit 1
                                                      ``AID_ENABLE``, the carrier loop uses ``aid_word``. Bit 2
                                                      ``CARRIER_LOOP``. Bit 3 ``CHIP_LOOP``. Bit 4
                                                      ``FALLING_START``, a sample starts on a falling edge. Bit 5
                                                      ``UPPER_SECOND``, the second half of a sample carries bits
                                                      11:6. Bits 5:4 were added in release 1.2, see the sample
                                                      format in the specification.
0x01   ``STATUS``                   RO/W1C 0x00000000 bits 3:0 read only: bit 0 ``CARRIER_LOCK``, bit 1 ``RANGE_LOCK``,
                                                      bit 2 ``ACQUIRING`` (enabled and not range locked), bit 3
                                                      ``STARVED`` (no sample for 64 cycles or more while ``ENABLE``
                                                      is 1). Bits 11:8 sticky, cleared by writing 1: bit 8 ``BREAK``,
                                                      bit 9 ``OVERFLOW``, bit 10 ``DOPPLER_SATURATED``, bit 11
                                                      ``ACQUISITION_FAILED``.
0x02   ``COMMAND``                  WO     0x00000000 bit 0 ``ACQUIRE``, restart range acquisition. Bit 1
                                                      ``LOAD_PREDICTION``, copy ``LOAD_RANGE`` and ``LOAD_DOPPLER``
                                                      into the running prediction. Reads 0.
0x03   ``CARRIER_BASE``             RW     0x00000000 31:0 base frequency word, 2^-32 cycles per sample, signed
0x04   ``CARRIER_STEP``             RW     0x00000000 31:0 frequency step ``D`` per sample, signed
0x05   ``CARRIER_GAIN``             RW     0x00001F1F 4:0 proportional shift. 12:8 integral shift. 31 turns a path off.
0x06   ``INTEGRATION``              RW     0x000003E8 15:0 samples per interval ``N``, 0 to 15 count as 16
0x07   ``CARRIER_THRESHOLD``        RW     0x00000000 27:0 lock threshold on ``|PI| - |PQ|``
0x08   ``CHIP_RATE``                RW     0x00000000 31:0 chip NCO increment, 2^-32 chips per sample
0x09   ``CHIP_GAIN``                RW     0x00001F1F 4:0 proportional shift. 12:8 integral shift. 31 turns a path off.
0x0A   ``RANGE_INTERVAL``           RW     0x00000000 3:0 pass length ``M`` minus 1, in integration intervals
0x0B   ``RANGE_THRESHOLD``          RW     0x00000000 31:0 signed threshold on the best sum of each component
0x0C   ``CARRIER_WORD``             RO     0x00000000 31:0 carrier NCO frequency word ``F``
0x0D   ``CARRIER_CYCLES``           RO     0x00000000 31:0 carrier cycle count ``C``
0x0E   ``CHIP_PHASE``               RO     0x00000000 31:0 chip NCO phase ``Phi``
0x0F   ``CODE_PHASE``               RO     0x00000000 19:0 code phase ``cp``
0x10   ``RANGE_OFFSET``             RO     0x00000000 19:0 code offset ``S`` of the last successful acquisition
0x11   ``OVERFLOW_COUNT``           RO     0x00000000 15:0 ``overflow_event`` pulses, modulo 2^16
0x12   ``BREAK_COUNT``              RO     0x00000000 15:0 breaks, modulo 2^16
0x14   ``BANK0_RANGE_RATE_LOW``     RW     0x00000000 31:0 bits 31:0 of bank 0 ``RR`` (fraction)
0x15   ``BANK0_RANGE_RATE_HIGH``    RW     0x00000000 31:0 bits 63:32 of bank 0 ``RR`` (integer)
0x16   ``BANK0_RANGE_ACCEL``        RW     0x00000000 31:0 bank 0 ``RA``
0x17   ``BANK0_DOPPLER_RATE_LOW``   RW     0x00000000 31:0 bits 31:0 of bank 0 ``DR``
0x18   ``BANK0_DOPPLER_RATE_HIGH``  RW     0x00000000 31:0 bits 63:32 of bank 0 ``DR``
0x19   ``BANK0_DOPPLER_ACCEL``      RW     0x00000000 31:0 bank 0 ``DA``
0x1A   ``BANK1_RANGE_RATE_LOW``     RW     0x00000000 as 0x14 for bank 1
0x1B   ``BANK1_RANGE_RATE_HIGH``    RW     0x00000000 as 0x15 for bank 1
0x1C   ``BANK1_RANGE_ACCEL``        RW     0x00000000 as 0x16 for bank 1
0x1D   ``BANK1_DOPPLER_RATE_LOW``   RW     0x00000000 as 0x17 for bank 1
0x1E   ``BANK1_DOPPLER_RATE_HIGH``  RW     0x00000000 as 0x18 for bank 1
0x1F   ``BANK1_DOPPLER_ACCEL``      RW     0x00000000 as 0x19 for bank 1
0x20   ``LOAD_RANGE_LOW``           RW     0x00000000 31:0 bits 31:0 of the range to load, 32.32 chips
0x21   ``LOAD_RANGE_HIGH``          RW     0x00000000 31:0 bits 63:32, integer part below 1,009,470
0x22   ``LOAD_DOPPLER_LOW``         RW     0x00000000 31:0 bits 31:0 of the Doppler phase to load, 32.32 cycles
0x23   ``LOAD_DOPPLER_HIGH``        RW     0x00000000 31:0 bits 63:32
0x24   ``PREDICTED_RANGE_LOW``      RO     0x00000000 31:0 bits 31:0 of the running ``PR``
0x25   ``PREDICTED_RANGE_HIGH``     RO     0x00000000 31:0 bits 63:32 of the running ``PR``
0x26   ``PREDICTED_DOPPLER_LOW``    RO     0x00000000 31:0 bits 31:0 of the running ``PD``
0x27   ``PREDICTED_DOPPLER_HIGH``   RO     0x00000000 31:0 bits 63:32 of the running ``PD``
====== ============================ ====== ========== ======================================================================

A 64-bit value is read as two words, and a dump between the two reads can change it. Software reads ``PR`` and ``PD``
between dumps, or reads twice. ``RANGE_OFFSET`` is cleared when ``ENABLE`` is 0. ``CARRIER_WORD``, ``CARRIER_CYCLES``,
``CHIP_PHASE`` and ``CODE_PHASE`` show the NCOs and counters as they run, not the measurement of the last record.

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================================ ==========================================================
Requests in the same cycle                                       Outcome
================================================================ ==========================================================
a write to a register and a unit taking that register            the unit takes the old value, and the new one from the next
                                                                 cycle on
a ``STATUS`` write of 1 to a bit and the event that sets it      the bit stays set
``LOAD_PREDICTION`` and a dump step                              ``PR`` and ``PD`` take the loaded values, the rates step
``LOAD_PREDICTION`` and a residual                               the residual is formed from the values before the load
``prediction_switch`` and a write to a bank register             the running rates take the bank's old value
``prediction_switch`` and a dump step                            ``PR`` and ``PD`` step with the old rates, the rates take
                                                                 the bank values
``ACQUIRE`` and the step 4 boundary of an acquisition            the command wins, ``range_lock`` stays 0 and the
                                                                 acquisition is armed again
a break and any acquisition step                                 the break wins, as ``ACQUIRE``
a break and a lock detector update                               the break wins, the flag is cleared
a write of ``ENABLE`` = 0 and any update                         the tracking state is cleared from the next cycle on
a ``CONTROL`` write that changes the format and a word that the  the word takes the old format, and a word presented in the
sample FIFO presents                                             cycle of the acknowledge takes the new one
================================================================ ==========================================================

A write of ``ENABLE`` = 0 also abandons any loop update in flight. A carrier word in flight is not delivered, and the
assertion on the loop latency does not apply to a dump followed by ``ENABLE`` = 0 within five cycles.
