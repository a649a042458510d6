Antenna ratios of the routed design
===================================

In the whole sign-off run r11 (layout of commit ``54c04ec``) the sign-off antenna check found
eight nets over the met4 side-area ratio by 1% to 4%, while the router's own ``check_antennas``
passed every net of the same layout, and the repairs before it had aimed 30% inside the ratio.
The two checks were therefore not judging the same gate area.

::

    OPEN  antenna      0 of 1 items passed
            fail nets: 8 nets break an antenna rule: _052126_ on met4 at u_ka.cfg_rdata[13]$_DFF_PP0_/D
            (ratio 3226.17, at most 3203.96), net19006 on met4 at u_filter.history_memory.macro/din0[8]
            (ratio 3766.13, at most 3610.04), ...

One net in both checks
----------------------

``net19006`` runs from ``rebuffer19006`` (``clkinv_8``) to ``din0[8]`` of the filter's history
memory, with one diode (``ANTENNA_36``) that the router placed beside the driver. The SRAM pin is
on met4, so its ratio counts the met4 of the whole net. Wire lengths and areas were taken from the
final DEF of r11, and the ratios from each check's report on that DEF.

================================= ========================== ==========================
Quantity                          Sign-off check             Router's check
================================= ========================== ==========================
cell view read                    the platform's merged LEF  the kit's cell LEF
met1 wire                         190.0 um, 26.6 um2         same
met2 wire                         10.2 um, 1.4 um2           same
met3 wire                         171.9 um, 51.6 um2         same
met4 wire                         139.6 um, 42.1 um2         42.5 um2
met4 side area (0.8 um thick)     226.0 um2                  226.0 um2
gate area on the net              0.060 um2 (``din0[8]``)    0.495 um2 (``din0[8]`` and
                                                             the diode's 0.435 um2)
diffusion area on the net         2.090 um2 (driver) and     same
                                  0.435 um2 (diode)
allowed met4 side-area ratio      3610.04                    3610.04
met4 area ratio                   701.74                     85.93
met4 side-area ratio              3766.13, over              460.46, 13% of the limit
================================= ========================== ==========================

The allowed ratio is the met4 ``ANTENNADIFFSIDEAREARATIO`` of the technology LEF at 2.525 um2 of
diffusion, the same in both. The sign-off report (``antenna/antenna.rpt`` of r11)::

    Net: net19006
      Pin:   u_filter.history_memory.macro/din0[8] (sky130_sram_2kbyte_1rw1r_32x512_8)
        Layer: met4
          Partial area ratio:  701.74
          Partial area ratio: 3766.13
          Required ratio: 3610.04 (Side area) (VIOLATED)

The router's check of the same net (``check_antennas -verbose -net net19006``), which lists the
diode as a second gate of the net::

    Net: net19006
      Pin:   u_filter.history_memory.macro/din0[8] (sky130_sram_2kbyte_1rw1r_32x512_8)
        Layer: met4
          Partial area ratio:   85.93
          Partial area ratio:  460.46
          Required ratio: 3610.04 (Side area)
      Pin:   ANTENNA_36/DIODE (sky130_fd_sc_hd__diode_2)

Cause
-----

The kit's cell LEF gives the pin of ``sky130_fd_sc_hd__diode_2`` an ``ANTENNAGATEAREA`` of
0.4347 um2, equal to its diffusion area, and the flow read that LEF. The platform's merged LEF,
which the sign-off command reads, gives the diode a diffusion area alone. With the diode counted
as gate, a net of small gate area looked far inside the limit as soon as the router had added one
diode, so the router stopped there. Each of the eight nets of r11 carries exactly one diode. On a
net to an SRAM pin of 0.06 um2 the diode cut the ratio 8.2 times, and on the nets to standard
cells (0.13 um2 to 0.24 um2 of gate) about three times. Raising the repair margin to 50% or 90%
(run r10) could not help, because the router judged these nets far inside either margin. The
router's met4 area is about 1% larger than the sign-off check's on this net. That difference was
not traced, and the 30% margin covers it.

The SRAM views had carried 0.06 um2 on every input pin, a figure without a source. The kit's SPICE
netlist of each macro gives every data, address, mask, chip select and write enable pin to one
flop of ``sky130_fd_bd_sram__openram_dff``, whose input drives an nfet of W = 1 um and a pfet of
W = 3 um, both L = 0.15 um, so 0.600 um2 of gate. Each clock pin drives 0.222 um2. With 0.06 um2
the SRAM nets were judged ten times stricter than the macro's own gates require.

Fix
---

* ``make`` writes a run-time copy of the cell LEF without a gate area on antenna cells, and the
  flow reads it in place of the kit's (``cell_lefs`` in ``flow/settings.tcl``). The router's check
  then counts the same gate area as the sign-off check.
* ``scripts/antenna_views.py`` sums the gate area that each SRAM input pin reaches in the kit's
  netlist (``libs.ref/sky130_sram_macros/spice``) and writes it into the run-time LEF, with a
  report of every pin beside it (``build/kit/*.gate_area.rpt``). It stops if an input pin reaches
  no transistor gate.
* After the last detailed route of the ECO stage, and again after the slew repair stage, the
  flow runs ``check_antennas`` on the routed database and repairs and routes again while nets are
  over, at most ``antenna_rounds`` times (3). The stage stops with an error if nets are still over
  after that, so a miss can no longer reach the GDS unseen.

Results
-------

Run e1 is ``make final`` of commit ``75372f2`` from the floorplan on (synthesis unchanged), and
run e3 that of commit ``63eeede``, which adds the lane region change of the slew repair record.
Both were judged by ``signoff run --only antenna,electrical,slack``.

=========================================== ============= ============= =============
Figure                                      r11           e1            e3
=========================================== ============= ============= =============
nets over, sign-off check                   8             0             0
nets over, router's check at the end        0             0             0
diodes in the final layout                  48            50            16
SRAM input pin gate area                    0.06 um2      0.600 um2     0.600 um2
=========================================== ============= ============= =============

On the r11 DEF, OpenROAD's ``check_antennas`` with the technology LEF, the new cell view and the
old SRAM views finds exactly the eight nets of the sign-off report. With the new SRAM views too it
finds the six standard-cell nets. In e1 and e3 the router's check found no net over after the first repair and route of the
ECO stage, so the further rounds were not needed.

Not checked
-----------

The error of the antenna rounds, when nets stay over after three rounds, has not been seen on a
real layout. ``scripts/antenna_views.py`` was seen to refuse a copy of the netlist in which
``din0[3]`` reaches no gate. The SRAM LEFs give no metal or diffusion area inside the macro, so the
macro's own wiring from pin to gate is not counted in the ratio. The gate areas come from the
kit's schematic netlist of the macro, not from an extraction of its layout.
