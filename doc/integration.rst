Integration notes
=================

Cittern-NAV is delivered as one hardened block, ``cittern_nav``, for the transponder's top level. It contains no further
partition, so flat timing across levels does not apply inside it, and the block's own static IR-drop limit of 3% per rail
is all of the share that the top level gives it. The top level must keep its own drop to the block's supply pins within
the rest of the chip's budget, since the two drops add.

Views
-----

``make`` builds the views under ``build/``. The routed views of the last layout run were made on an earlier state of
the RTL, and the block is not signed off, so every view below is a preliminary one.

=================== =============================================== =============================================
View                File                                            Target
=================== =============================================== =============================================
gate netlist        ``build/synth/cittern_nav.v``                   ``make synth``, before scan
final netlist       ``build/final/cittern_nav.v``                   ``make final``, scan stitched, routed
layout              ``build/final/cittern_nav.def``,                ``make final``, merged with the kit's cells
                    ``build/final/cittern_nav.gds``                 and the SRAM layouts
constraints         ``constraints/cittern_nav_func.sdc``,           functional and scan-shift modes
                    ``constraints/cittern_nav_shift.sdc``
LEF, Liberty, SPEF  none yet                                        to be added to the flow
=================== =============================================== =============================================

Pins and edges
--------------

Every wide interface enters on the west edge, north to south: the Ka lane, the record stream, the core clock and reset,
the register port and the X lane. The exciter outputs leave on the north edge, and the test pins sit in the west half of
the south edge. The order within each group is given by ``flow/pins.tcl``. Signals use met1 to met4 only, and met5
carries the supply straps, which end on the east and west edges of the die. The top level feeds ``vccd1`` and
``vssd1`` at those strap ends.

Clocks and resets
-----------------

The three functional clocks are asynchronous to each other and to the top level's other clocks. Each has its root at
the block's pin, through a multiplexer that selects ``scan_clk`` in test. The lane clocks are forwarded by the
digitizers with their data, so the top level must route each lane's clock and six data bits as a matched group, with
the data valid 1.5 ns either side of each clock edge at the block's pins. Port budgets on the core clock count from the
mean clock arrival at the block's registers.

The resets are asynchronous and active low. The core reset must be held for at least four periods of the slowest
running clock, and a lane reset for at least four periods of its own lane clock, which must run during it. Their
effects are given in the specification.

Test
----

In test, ``scan_mode`` is held high and ``scan_en`` selects shift. There are ten chains: eight in the core domain and
one in each lane domain, from ``scan_in[i]`` to ``scan_out[i]``. In functional use ``scan_mode`` and ``scan_en`` must
be tied low.
