Navigation filter registers
---------------------------

Offsets are from 0x80. Bits that are not named read 0, and a write to a read-only register has no effect.

====== ================== ====== ========== ==========================================================================
Offset Name               Access Reset      Fields
====== ================== ====== ========== ==========================================================================
0x00   ``CONTROL``        RW     0x00000000 Bit 0 ``START``: write 1 to run the filter, write 0 to stop it. It reads 1
                                            until the filter has stopped. Bit 1 ``KA_AID_ENABLE``. Bit 2
                                            ``X_AID_ENABLE``. Bit 3 ``STOP``: write 1 to stop the filter whatever bit
                                            0 holds. It reads 0.
0x01   ``STATUS``         RO     0x00000002 Bit 0 ``BUSY``: an update or a bank switch runs. Bit 1 ``IDLE``: the
                                            filter is neither running nor busy. Bit 2 ``SWITCHING``: a bank switch
                                            runs. Bit 3 ``AID_VALID``: an update has ended since the start. Cleared
                                            when the filter stops. Bits 7:4 ``KINDS``: the measurement kinds applied
                                            by the last update, bit 4 for kind 0.
0x02   ``UPDATE_COUNT``   RO     0x00000000 Updates ended since reset, modulo 2^32.
0x03   ``SKIPPED_DUMPS``  RO     0x00000000 ``ka_dump`` pulses that came while the filter was running and busy or
                                            taking a bank switch, modulo 2^32.
0x04   ``PRED_SELECT``    RW     0x00000000 Bit 0: the prediction bank in use. A write starts a bank switch to the
                                            written bank.
0x05   ``STATE_ADDR``     RW     0x00000000 Bits 7:0: word address of the state window.
0x06   ``STATE_DATA``     RW     none       The state macro word at ``STATE_ADDR``. Each read or write then adds 1
                                            to ``STATE_ADDR``, modulo 256.
0x07   ``HISTORY_ADDR``   RW     0x00000000 Bits 8:0: word address of the history window.
0x08   ``HISTORY_DATA``   RO     none       The history macro word at ``HISTORY_ADDR``. Each read then adds 1 to
                                            ``HISTORY_ADDR``, modulo 512.
0x09   ``KA_AID_WORD``    RO     0x00000000 The aid word driven to the Ka channel.
0x0A   ``X_AID_WORD``     RO     0x00000000 The aid word driven to the X channel.
====== ================== ====== ========== ==========================================================================

Offsets 0x0B to 0x1F have no register.

Most accesses are acknowledged in the cycle after the request. A read of any register but ``STATE_DATA`` and
``HISTORY_DATA`` returns the value of its request cycle. A ``STATE_DATA`` or ``HISTORY_DATA`` read or a
``STATE_DATA`` write uses the macro port in the first cycle after its request in which the filter is not busy. A write
is acknowledged in the cycle after that one and a read three cycles after it, because the macro read takes two cycles. A
``PRED_SELECT`` write is acknowledged at the end of its bank switch, as the specification of the switch gives.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================== ===================================================================
Requests                                       Outcome
============================================== ===================================================================
``STATE_DATA`` or ``HISTORY_DATA`` access      The access waits until the update or switch ends and is made in the
while the filter is busy                       first cycle that is not busy. A ``ka_dump`` in that same cycle
                                               starts its update after the access, without a conflict.
``PRED_SELECT`` write while the filter is busy The switch is taken in the first cycle that is not busy, after the
                                               running update, and the write is acknowledged after the switch.
``PRED_SELECT`` write and ``ka_dump`` in the   The switch is taken and no update starts. ``SKIPPED_DUMPS`` counts
cycle in which the switch is taken             the dump if the filter is running.
``ka_dump`` while the filter is busy           Nothing starts and ``SKIPPED_DUMPS`` counts it.
``CONTROL`` write that stops the filter while  The update or switch finishes and the filter then stops. ``START``
it is busy, or in the cycle in which an update reads 1 until then, and ``SKIPPED_DUMPS`` counts the Ka dumps
starts                                         that come meanwhile.
``HISTORY_DATA`` write                         Acknowledged in the next cycle, with no effect. The address does
                                               not advance.
============================================== ===================================================================
