Scan chains and placement checks
================================

The first complete placements passed their own stages but not the floorplan check, which found
three faults of the flow.

The clock muxes stood outside the core. Their row was taken from the first pin location of the
clock port, which the database returns with a status word in front of the coordinates, so every
mux was fixed at y = 0:

.. code-block:: text

   - u_core_clock_mux.u_mux sky130_fd_sc_hd__mux2_1 + FIXED ( 10120 0 ) N ;
   FAIL cell u_core_clock_mux.u_mux lies outside the core

The row now comes from the box of the pin, and detailed placement fails on any fault that
``check_placement`` reports. The muxes stand at the west edge of the core in the rows of their
pins (y = 1539.52 um for ``core_clk`` in the run at 42 correlators).

The event synchronizers of the FIFOs were not all seen as synchronizers. Timing-driven
placement had put an inverter pair in front of three of their four first stages, so these were
taken for ordinary flops and could end a chain, and a buffer between the stages of two of them,
so their second stage did not follow them. The search for first
stages now looks through buffers and inverters, and the net between the stages of every
synchronizer is kept from repair (``setDoNotTouch``) from global placement on. All 29 first
stages now stand directly ahead of their second stages in the chains.

The core chains differed by three flops (1633 to 1636), because the falling-edge flops were
spread over the chains first and the rest filled afterwards. The flops of a domain now form one
serpentine sequence, falling-edge flops first, which is cut at even shares: 1926 or 1927 flops
in each core chain at 77 correlators.

The floorplan check was also held to a floorplan that breaks its rules
(``tests/cases/floorplan_bad``, ``make check-floorplan-fails``), and the flow, in a copy of the
repository, to a constraint that names nothing and to output ports without a delay. Synthesis
and the first layout stage each stopped with ``a constraint matches nothing``, and global
placement with this report of ``check_setup``:

.. code-block:: text

   Warning: There are 6 output ports missing set_output_delay.
     exc_ka_carrier_lock
     ...
   Warning: There are 6 unconstrained endpoints.

An unconnected supply pin and an illegal macro place were not provoked on the full design. The
checks for them are in ``flow/power.tcl``, ``flow/detail_place.tcl`` and ``flow/macros.tcl``, and
the bad floorplan covers the macro rules of the floorplan check.
