Integration notes
=================

Cittern-NAV is delivered as one hardened block, ``cittern_nav``, for the transponder's top level. It contains no further
partition, so flat timing across levels does not apply inside it, and the block's own static IR-drop limit of 3% per rail
is all of the share that the top level gives it. The top level must keep its own drop to the block's supply pins within
the rest of the chip's budget, since the two drops add.

Views
-----

``make handoff`` builds the views for the top level under ``build/handoff``. The block is not signed off, so they
are views of the last routed layout with the misses listed in the README.

=================== =============================================== =============================================
View                File                                            Contents
=================== =============================================== =============================================
layout              ``cittern_nav.gds``                             merged with the kit's cells and the SRAM layouts
abstract            ``cittern_nav.lef``                             pins and obstructions of every used layer
timing              ``cittern_nav_slow.lib``, ``cittern_nav_fast.lib`` one cell each, ss_100C_1v60 and ff_n40C_1v95,
                                                                    each written in a session with one corner only
parasitics          ``cittern_nav_slow.spef``, ``cittern_nav_fast.spef`` the kit's max and min extraction rules
netlist             ``cittern_nav.v``                               routed, scan stitched, without taps and fill
constraints         ``cittern_nav_func.sdc``,                       functional and scan-shift modes, with the
                    ``cittern_nav_shift.sdc``,                      common part; they source the sign-off
                    ``cittern_nav_common.sdc``                      command's ``sdc.tcl`` for the mean clock arrival
lane report         ``lane_report.rpt``                             d, L, d - L, setup and hold of each capture flop
=================== =============================================== =============================================

The timing views leave out the board's drivers and loads, which the top level gives. They also leave out the
exceptions that name a ``-to`` point inside the block, so they are somewhat tighter than the block itself.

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
