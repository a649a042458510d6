Global registers
----------------

The global registers are served inside the register port and acknowledge in cycle 2 of a request. They have no other
requester, so no two accesses meet on them.

======== ============ ====== ============== =================================================================
Offset   Name         Access Reset          Fields
======== ============ ====== ============== =================================================================
0x00     ``ID``       RO     0x434E4156     31:0 block identifier, "CNAV" in ASCII
0x01     ``CONFIG``   RO     0x0200102A     6:0 ``RANGE_CORRELATORS`` (42), 12:8 sample FIFO depth (16),
                                            25:16 record buffer depth (512), other bits 0
0x02     ``TIME_TAG`` RO     0              31:0 the time tag in the cycle in which the read starts
0x03     ``SCRATCH``  RW     0              31:0 kept for software, no effect
======== ============ ====== ============== =================================================================

Offsets 0x04 to 0x0F have no register. They read zero and ignore writes.
