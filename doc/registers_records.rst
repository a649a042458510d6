Record registers
----------------

Offsets 0x0 to 0x7 of the records block belong to the Ka record buffer and 0x8 to 0xF to the X record buffer, with the
same layout. The table gives the Ka offsets. The X register at offset ``n + 0x8`` has the same fields. Every access
acknowledges in the cycle after its ``cfg_req``, except a write of ``WINDOW_ADDRESS``, which is acknowledged once the
window words hold the record, at the earliest four cycles after its ``cfg_req``.

======== ====================== ====== ======= =========================================================================
Offset   Name                   Access Reset   Fields
======== ====================== ====== ======= =========================================================================
0x0      ``RECORD_STATUS``      RO     0       8:0 slot of the next record write, 25:16 unsent records (0 to 512)
0x1      ``RECORDS_LOST``       RW     0       31:0 records overwritten before they were sent, saturating at
                                               0xFFFFFFFF. A write sets the count.
0x2      ``WINDOW_ADDRESS``     RW     0       8:0 slot read into the window. A write starts the read.
0x3      ``WINDOW_WORD0``       RO     0       31:0 word 0 of the record in the window
0x4      ``WINDOW_WORD1``       RO     0       31:0 word 1
0x5      ``WINDOW_WORD2``       RO     0       31:0 word 2
======== ====================== ====== ======= =========================================================================

Offsets 0x6, 0x7, 0xE and 0xF have no register. They read zero and ignore writes.

A read returns the value of the cycle of its request, so a record write or a stream read in that cycle is not yet
counted in ``RECORD_STATUS`` or ``RECORDS_LOST``.

The window shows the slot as it was in the cycle in which its read was presented, which is the cycle after the
``WINDOW_ADDRESS`` request unless record writes delay it. A record write in the cycle of the request, or in any cycle
before the read is presented, goes first, and the window then holds the new record. A record write after that does not
change the window. A write of ``RECORDS_LOST`` in the cycle in which a record is lost leaves the written value plus
one.
