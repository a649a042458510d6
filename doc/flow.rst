Implementation flow
===================

The flow takes the RTL in ``rtl/`` through synthesis, floorplan, power grid, scan insertion,
placement, clock trees, routing, an ECO stage and fill to a GDS with the kit's cell and macro
layouts merged in. It is driven by ``make`` from the root of the repository, with one Tcl script
for each stage in ``flow/`` and the settings of every stage in ``flow/settings.tcl``. The commands
and versions of the tools behind each stage are listed in ``tools/README.rst``.

Running
-------

``make place`` runs every stage up to the placed design, and ``make final`` every stage up to the
GDS. Each stage reads the checkpoint of the stage before it and writes its own, so a stage can be
rerun alone by its target. The stages build the release that ``RELEASE`` names, in its own folder:

=========== ================================================================ ==========================
``RELEASE`` Release                                                          Folder
=========== ================================================================ ==========================
2.3         release 2.1 with the RTL fixes, at 90 MHz (the default)          ``build/fixes_90mhz/``
1.3         release 1.2's function with the RTL fixes, at 75 MHz             ``build/fixes_75mhz/``
2.1         release 2.0 with clock gates                                     ``build/grade_low_power/``
2.0         release 1.2's function at 90 MHz                                 ``build/grade_90mhz/``
1.2         the lane sample format, an ECO on the layout of release 1.1      ``build/lane_format/``
1.1         the frozen RTL at 75 MHz                                         ``build/``
=========== ================================================================ ==========================

With ``RELEASE=1.2`` the stages build release 1.1, and ``make lane-format`` builds the ECO on it.
The paths below are those of release 1.1, and those of the other releases lie under their folders
in the same way.

================================ ======================================================================
Target                           Result
================================ ======================================================================
``make synth``                   ``build/synth/cittern_nav.v``, the gate netlist, and its reports
``make synth-units``             ``build/synth_units/cells.rpt``, the cell count by unit
``make floorplan``               ``build/floorplan/5_scan_swap.odb``, floorplan, macros, pins, grid and scan flops
``make place``                   ``build/place/3_detail.odb`` and ``build/place/cittern_nav.def``
``make cts``                     ``build/cts/4_shift.odb``, clock trees, repair at both corners, shift hold
``make route``                   ``build/route/6_detail.odb``, global and detailed routing
``make eco``                     ``build/eco/7_slew.odb``, the last repairs on the routed design in both modes
                                 (``eco/7_limits.odb`` in releases 2.1 and 2.3)
``make final``                   ``build/final/cittern_nav.def``, ``cittern_nav.v`` and ``cittern_nav.gds``
``make picture``                 ``doc/layout_placed.png`` from the placed DEF
``make picture-routed``          ``doc/layout_routed.png`` from the final DEF
``make picture-congestion``      ``doc/congestion.png``, global route overflow over the placed cell density
``make check-floorplan``         the floorplan and scan rules on the placed design
``make check-floorplan-fails``   the same check on ``tests/cases/floorplan_bad``, which it must refuse
``make equivalence``             the netlist of the placed design proved equal to the RTL
``make early``                   the early sign-off checks on the placed DEF
``make ci``                      release 2.3 from synthesis through detailed placement, then its flow
                                 checks, the early sign-off, the equivalence proof and the release checks
                                 of the table below
================================ ======================================================================

The targets below build the ECO of release 1.2, the hand-off views and the checks that sign-off and
CI run. They work on release 2.3 unless ``RELEASE`` names another, and the release checks take the
releases that their rows name whatever ``RELEASE`` is.

============================== ==========================================================================================
Target                         Result
============================== ==========================================================================================
``make lane-format``           release 1.2: the patched sources, the ECO on the layout of release 1.1 and its GDS in
                               ``build/lane_format/``, outside ``make signoff`` and CI
``make path-classes``          the worst setup by path class, the clock gate enables among them, both channels, on the
                               synthesized netlist and at placement
``make path-classes-routed``   path classes, the NCO paths among them, on the routed layout with the hand-off parasitics
                               at ss
``make targets``               the clock, lane, Gray bus and outline targets of the layout, judged, in ``targets/`` of the
                               release folder
``make repair-check``          the database of the last repair stage judged as sign-off judges it, in both modes at ss
                               and ff (the stage itself runs it)
``make handoff``               GDS, LEF abstract, Liberty of both modes, SPEF at ss and ff, netlists with and without
                               physical cells, constraints of both modes and the per-lane report in ``handoff/`` of the
                               release folder, by default ``build/fixes_90mhz/handoff/``
``make handoff-check``         every hand-off view read back, and the timing views compared with the block
``make pin-map``               the pin map of the integration notes, written again
``make design-file``           the design file of a 90 MHz release (2.3, 2.1 or 2.0), with the runs of its patched
                               sources at the clocks of the grade
``make frozen-except``         the cells that the patch of release 1.2 sweeps, written into its configuration
``make function``              lock, design and bench of ``signoff/cittern_nav.toml`` (release 1.1), lock, design,
                               bench, coverage and mutants of ``signoff/cittern_nav_fixes.toml`` (release 1.3), and
                               lock, design and bench of ``signoff/cittern_nav_90mhz_fixes.toml`` (release 2.3)
``make test``                  the test command of CI, ``make function`` and then ``make ci``
``make signoff``               a clean build of releases 1.3 and 2.3 to GDS, their two sign-off configurations one after
                               the other with ``--release``, the project's own checks on both layouts, and the hand-off
                               views of both, of which those of release 2.3 are read back
``make power-breakdown``       the power of a sign-off run by class, unit and clock gate (``POWER_RUN`` names the run)
``make equivalence-releases``  the RTL of release 1.3, which has no clock gates, against the synthesized netlist of
                               release 2.3 in the functional mode, with both clock pins of every macro set aside
``make macro-gate-proof``      the proof that every macro gate of release 2.3 passes each edge at which ``csb0`` is low,
                               and the listing of the eight macros behind their gates
``make macro-shift``           every chain shifted with the macros preloaded, and every word read back
``make macro-shift-fails``     the same run on the placed netlist of release 1.3, which selects the macros in shift, where
                               it must fail
``make probes``                the bench runs that reach inside the design, the time tag carry and the acceleration step
                               check
``make proofs``                the proof that the filter reads the Ka acceleration step only where its load condition
                               does not matter
``make survivors``             the answers to the surviving mutants, on release 2.3's patched sources: ``survivor-tag``
                               (the tag probe on the release and on a copy with the tag mutant) and ``survivor-proofs``
                               (the two read register proofs and their faults)
``make held-half-fails``       the held half run on release 1.3's patched sources, where it must pass, and on a copy that
                               clears the held half one cycle early, where it must fail by its NCO word
``python3 -m model.cases``     the replay cases in ``tests/cases/``, rebuilt from the reference model
============================== ==========================================================================================

``make picture-congestion`` draws the global route of this build unless ``CONGESTION_FROM`` names
the route folder of another, and ``CONGESTION_IMAGE`` sets the file it writes.

These variables change a run:

====================== =================================================================================
Variable               Use
====================== =================================================================================
``BUILD``              folder for every product, ``build`` by default
``RELEASE``            the release that the stages, hand-off and checks work on: 2.3 (default), 2.1, 2.0,
                       1.3, 1.2 or 1.1
``LOW_POWER_PATCHES``  the parts of the clock gating patch that the sources of releases 2.1 and 2.3 take, all
                       three by default
``THREADS``            threads of every tool, 8 by default (results repeat only at the same count)
``RANGE_CORRELATORS``  overrides the RTL default of the top-level parameter, for the sizing runs
``NETLIST``            the netlist that the floorplan reads, the synthesized one by default
====================== =================================================================================

A stage runs again only when the content of its inputs changes. Beside each checkpoint lies a file
with the hash of the scripts, settings, constraints and checkpoint that made it, and the stage is
skipped while that hash still matches. Rewriting a file with the same content therefore starts
nothing.

Stages
------

=================== ==================================== =======================================================
Stage               Checkpoint                           Work
=================== ==================================== =======================================================
macro views         ``build/kit/*.lib``, ``*.lef``       copies of the SRAM views without the 0.04 ns slew limit
                                                         on address and mask pins, and with the gate area of
                                                         each input pin from the kit's netlist, and of the
                                                         cell LEF without a gate area on the diode
synthesis           ``build/synth/cittern_nav.v``        slow corner, functional constraints, registers kept
floorplan           ``floorplan/1_floorplan.odb``        die, core, rows and tracks from the cell area
macros              ``floorplan/2_macros.odb``           record column, filter stack, channel blockages, taps
pins                ``floorplan/3_pins.odb``             ports by interface on the west, north and south edges
power               ``floorplan/4_power.odb``            rails, straps, macro connections, supply pins
scan swap           ``floorplan/5_scan_swap.odb``        every flop replaced by its scan twin
global placement    ``place/1_global.odb``               clock muxes at their pins, lane regions, synchronizer
                                                         nets kept from repair, timing-driven placement
scan stitching      ``place/2_scan_stitch.odb``          ten chains ordered by location
detailed placement  ``place/3_detail.odb``               design repair, second synchronizer stages moved
                                                         beside their first, legal placement, DEF, netlists
shift mode          ``place/shift_slack.rpt``            the placed design timed in shift mode
trial route         ``place/routability.rpt``            a global route of a copy of the placed design
clock trees         ``cts/4_cts.odb``                    tie cells at their loads, port buffers, ``scan_en``
                                                         tree, clock muxes sized, core tree by script and
                                                         matched, lane trees, repair at both corners with
                                                         port budgets at the mean clock arrival
shift hold          ``cts/4_shift.odb``                  lane scan clock delay cells, hold repair of the scan
                                                         paths in shift mode
tree stages         ``cts/clock_stages.rpt``             stage tables of the core tree from placement estimates
global route        ``route/5_global.odb``               global route, core tree matched on its wires, repair
                                                         on its wires, antenna repair
detailed route      ``route/6_detail.odb``               detailed route on met1 to met4, extraction
shift ECO           ``eco/7_shift.odb``                  lane scan clock delay cells and shift hold repair on
                                                         the extracted parasitics, incremental route
ECO                 ``eco/7_eco.odb``                    functional repair on the extracted parasitics,
                                                         incremental route, antenna rounds
slew repair         ``eco/7_slew.odb``                   slew and load repair on the extraction of the last
                                                         route, incremental route, antenna rounds, final
                                                         timing reports
final               ``final/8_final.odb``                filler cells, metal fill, DEF and netlist
stream              ``final/cittern_nav.gds``            the kit's layouts merged into the final DEF
=================== ==================================== =======================================================

Every stage up to detailed placement reads the functional constraints and the slow library. The timing
reports of global and detailed placement (``global_slack.rpt``, ``placed_slack.rpt`` and the
worst paths of each clock in ``placed_setup_CLOCK.rpt``) are taken at ss_100C_1v60 with the
derates and uncertainties of the constraints and ideal clocks. ``routability.rpt`` and
``congestion.rpt`` hold the result of the trial route, which changes nothing and is made by a
script in ``tools/``, since the command belongs to the layout tool alone. ``cittern_nav.v`` is the netlist of the placed design without its taps, and
``cittern_nav_equivalence.v`` the same without the scan outputs.

Release 1.2 ECO
---------------

Release 1.2 adds the lane sample format as a functional ECO on the routed layout of release 1.1,
which ``make RELEASE=1.1 final`` still builds from the frozen RTL and scripts. ``make
lane-format`` runs the stages below in ``build/lane_format/``, and ``RELEASE=1.1`` points the
hand-off, the targets, the lane report and the layout checks at release 1.1's layout instead of
release 1.2's.

=================== ==================================== =======================================================
Stage               Checkpoint                           Work
=================== ==================================== =======================================================
sources             ``lane_format/source/design.json``   a copy of ``rtl/``, ``model/``, ``tb/`` and ``tests/``
                                                         with the patches of ``eco/`` applied, the cases of the
                                                         patched model, and a ``design.json`` whose paths name
                                                         the copy
synthesis           ``lane_format/synth/cittern_nav.v``  the patched RTL, with the script and settings of the
                                                         release
cones               ``lane_format/patch/cones.tcl``      the cones of the new flops, of ``cfg_rdata[5:4]`` of
                                                         both channels and of the formed sample, each back to
                                                         registers, ports and nets of the release of equal
                                                         function, by ``scripts/eco_patch.py``
patch               ``lane_format/layout/1_patch.odb``   the cones copied into the release layout, the formed
                                                         sample driving the nets that the channel reads, the
                                                         old read-back gates swept, the new logic placed with
                                                         every release cell held, the new flops on free core
                                                         leaves and in the core chains, incremental route
shift hold          ``lane_format/layout/2_shift.odb``   hold of the scan paths on extracted parasitics
repair              ``lane_format/layout/3_repair.odb``  slew, load, setup and hold of the functional mode on
                                                         extracted parasitics, antenna rounds
slew repair         ``lane_format/layout/4_slew.odb``    slew, load and setup once more on the extraction of
                                                         the last route
final               ``lane_format/final/5_final.odb``    filler cells, metal fill, DEF and netlist
stream              ``lane_format/final/*.gds``          the kit's layouts merged into the final DEF
=================== ==================================== =======================================================

The patch works at nets. The formed sample and its valid are kept nets of the patched RTL. Their
cones take over the nets that the FIFO read registers drive, so every cell that reads the sample in
release 1.1 keeps its place and its connections, and the registers get nets of their own for their
hold logic and scan path. A net of a cone whose values under 4,096 random register and port values
equal those of a release net, on the same registers and ports and through no register whose net is
taken over, is read from that release net, from its copy nearest the reader. The rest of each cone
is copied without the buffers of the patched netlist. The sign-off equivalence check proves the
result against the patched netlist and the patched RTL.

The repairs after the patch hold every release cell in size and place, pad no end that meets its
hold margin, and move no cell, so that only the ECO's own cells are placed by the legalizer. A new
flop takes the nearest free core leaf that has room for it within the tree builder's leaf load,
15 um of wire short of the limit, and is placed inside that leaf's spread of sinks. Each joins the
nearest place in a core chain that is shorter than the shortest chain plus two, ahead of a
rising-edge flop and never behind a synchronizer's first stage, and the stage writes the chain
report again. The sign-off configuration ``signoff/cittern_nav_lane_format.toml`` lists the
cells that the patch sweeps, and ``make lane-format`` fails until it lists exactly those of the
patch stage's report (``make frozen-except`` writes them).

Release 1.3 carries release 1.2's function on a layout of its own, so the ECO serves release 1.2
alone. Its stages in ``flow/lane_format/``, ``scripts/eco_patch.py``, ``scripts/frozen_except.py``,
``make lane-format`` and ``make frozen-except`` stay outside ``make signoff`` and CI, and
``make signoff`` last ran them at commit ``4426a57`` (run r23).

Release 2.0, the 90 MHz grade
-----------------------------

The grade builds release 1.2's function again from synthesis with every functional clock 1.2
times faster. ``make RELEASE=2.0 final`` applies the patches of release 1.2 to a copy of the
sources in ``build/grade_90mhz/lane_format/source/``, synthesizes that copy against
``constraints/cittern_nav_90mhz_func.sdc`` and runs every stage of release 1.1 on it in
``build/grade_90mhz/``. The stages read ``flow/grade_90mhz.tcl`` over ``flow/settings.tcl``, and
release 1.1's stages leave it out, so their inputs are those that built release 1.1.

============================ =========================================================================
Setting                      Grade
============================ =========================================================================
``func_sdc``                 ``constraints/cittern_nav_90mhz_func.sdc``: core clock 11.111 ns, lane
                             clocks 13.888 ns, lane data 1.5 ns to 5.444 ns against the pin; ports,
                             crossings and derates as in release 1.1
``core_match_slew``          0.20 ns at ss for the leaves' outputs while the tree makes them smaller
                             (0.22 ns in releases 1.1 and 1.2)
``core_match_own_slew``      0.4 ns at ss for the own output of every tap and leaf made smaller (no
                             bound in releases 1.1 and 1.2)
============================ =========================================================================

The outline, the macro places, the pins, the power grid, the scan chains and the trees come from
the same scripts, which find their sizes from the grade's netlist. ``make RELEASE=2.0 design-file``
writes the grade's design file for the sign-off command, ``make path-classes`` reports the worst
setup by path class on the synthesized netlist and at placement, and ``make path-classes-routed``
the same on the routed layout with the hand-off parasitics of the slow corner. The trials behind
the two tree settings are in ``runs/grade_layout.rst``.

Release 2.1, the low-power grade
--------------------------------

Release 2.1 is the 90 MHz grade with clock gates added. ``make RELEASE=2.1 final`` copies the
sources into ``build/grade_low_power/source/``, applies release 1.2's patches and then the
three parts of ``eco/low_power_*.patch``, and runs the grade's flow in ``build/grade_low_power/``
with ``flow/low_power_90mhz.tcl`` read over ``flow/settings.tcl``. The parts are the tied port 1
clocks of the macros (``low_power_macro_port1``), the gate on each macro's port 0 clock
(``low_power_macro_gate``) and the gates on the register groups (``low_power_registers``).
``LOW_POWER_PATCHES`` can name the first parts alone, which is how the power of each measure was
measured (``runs/power.rst``).

============================ =========================================================================
Setting                      Release 2.1
============================ =========================================================================
``func_sdc``, slew bounds    as in the 90 MHz grade
``outline_back_gap``         135.46 um, the back gap of release 2.0's outline, in place of the search
                             by utilization (the earlier releases search)
``core_gated_leaf_load``     0.025 pF for a cluster of gated registers (0.035 pF in the earlier
                             releases)
``added_gate_classes``       the new gates, each a path class of its enable in ``make path-classes``
``place_density``            0.34 in place of 0.40, for the 17% more wire of the gates and their copies
``lane_roots_beside_mux``    each lane tree's root buffer is moved into its clock mux's row, just east
                             of the mux, once the tree is built
``lane_port_buffers``        ``buf_2`` on the data pins of both lanes, in place of the ``buf_4``
============================ =========================================================================

Release 2.1 has one stage more, ``flow/eco_limits.tcl``. It takes the database of the last slew
repair with its extraction and repairs slew, load and setup once more on the routed wires, in
rounds that place new repeaters along the routes, route the changed nets and extract them again,
and take a round back when it makes things worse. The final stage of release 2.1 reads its
database (``eco/7_limits.odb``). The settings and the stage are derived in
``runs/low_power_layout.rst``.

``make power-breakdown`` groups the sign-off power of a run by class, unit and clock gate, and
``make macro-shift`` shifts every chain of the placed netlist with the macros preloaded and reads
them back. The comparison of release 2.1 with release 2.0 and the proof of its macro gates are
recorded in ``runs/equivalence_releases.rst``. ``make equivalence-releases`` and ``make
macro-gate-proof`` now take releases 1.3 and 2.3 (next section).

Releases 1.3 and 2.3
--------------------

Releases 1.3 and 2.3 correct four defects of the RTL. The combined range chip becomes the T4B code
of the CCSDS recommendation, a pending ``PRED_SELECT`` switch goes ahead of an update start, a stop
requested in the cycle of an update start waits for its end, and ``CARRIER_GAIN``
and ``CHIP_GAIN`` keep only their named fields. The fixes are ``eco/fixes_rtl.patch``, with
``eco/fixes_model.patch`` and ``eco/fixes_bench.patch`` for the model and the testbench, applied
after the patches of the release that each builds on. Release 1.3 is release 1.2's function with
the fixes at 75 MHz, and release 2.3 is release 2.1 with the fixes at 90 MHz. Both are laid out
from synthesis, and neither is an ECO.

``make RELEASE=1.3 final`` copies the sources into ``build/fixes_75mhz/source/``, applies release
1.2's patches and the fixes, synthesizes the copy against ``constraints/cittern_nav_func.sdc`` and
runs the stages of release 1.1 in ``build/fixes_75mhz/`` with ``flow/fixes_75mhz.tcl`` read over
``flow/settings.tcl``. ``make final`` builds release 2.3 in the same way in ``build/fixes_90mhz/``
from release 2.1's patches and the fixes, with release 2.1's constraints, settings
(``flow/low_power_90mhz.tcl``) and routed repair stage. The sign-off configurations are
``signoff/cittern_nav_fixes.toml`` and ``signoff/cittern_nav_90mhz_fixes.toml``, on the limits of
releases 1.1 and 2.1. The configuration of release 1.3 reads the design file of its patched
sources, and ``make RELEASE=2.3 design-file`` writes that of release 2.3.

============================ =========================================================================
Setting                      Release 1.3
============================ =========================================================================
``outline_back_gap``         135.46 um, the back gap of release 1.1's outline, in place of the search
                             by utilization
``lane_roots_beside_mux``    each lane tree's root buffer beside its clock mux, as in release 2.1
``lane_port_buffers``        ``buf_2`` on the data pins of both lanes, as in release 2.1
``core_match_own_slew``      0.4 ns at ss for the own output of every tap and leaf made smaller, as in
                             the 90 MHz grade
``core_match_slew``          0.20 ns at ss for the leaves' outputs, as in the 90 MHz grade
============================ =========================================================================

Every other setting of release 1.3 is that of release 1.1. The lane settings were taken from
release 2.1 because the first layout of release 1.3, with the lane trees and ``buf_4`` data buffers
of release 1.1, held the X lane's falling-edge capture flops at -0.075 ns of hold at ss. Their
clock arrived 1.673 ns after the pin, against 1.489 ns on the Ka lane. The tree bounds followed a later
layout whose tap 47 drove its leaves at 0.560 ns at ss, and the sign-off run r27, which read 151.24 ps of
clock slew at tt on three registers against 150 ps.

CI places release 2.3 alone, and ``make signoff`` lays out both. The release checks take these
two releases whatever ``RELEASE`` names. ``make equivalence-releases`` compares
the RTL of release 1.3 with the synthesized netlist of release 2.3, ``make macro-gate-proof`` and
``make survivors`` read release 2.3's patched sources, ``make held-half-fails`` reads release 1.3's,
and ``make macro-shift-fails`` runs on release 1.3's placed netlist. ``make signoff`` signed off
releases 1.1, 1.2 and 2.1 up to commit ``f387921`` (run r23). Their configurations and builds
remain, and ``RELEASE`` selects them.

Checks
------

The flow stops at the first of these faults:

* a constraint that matches no object, in synthesis or in any layout stage
* a port without a delay or an endpoint without a constraint (``check_setup``), before global
  placement, after stitching, after detailed placement and in shift mode; a register clock pin
  held by a tie cell, as the macros' unused port 1 clocks are in releases 2.1 and 2.3, is the one
  unclocked pin allowed
* a path between two clocks without a bound of its own
* a macro that its name pattern does not find exactly once, or that does not fit the core
* a supply pin left off its net, or a supply net whose shapes are not all joined
* a flop without a scan twin, a scan flop without a functional clock, or a chain that would end on
  the first stage of a synchronizer
* a fault of the detailed placement that ``check_placement`` reports
* a slew, load or fanout miss, or negative setup or hold at ss or ff in either mode, on the
  database of the last repair stage (``eco/7_slew.odb``, ``eco/7_limits.odb`` in releases 2.1 and
  2.3 and ``lane_format/layout/4_slew.odb`` in release 1.2), judged by ``make repair-check`` as
  sign-off judges it; the stage then stays unbuilt

``scripts/check_floorplan.py`` then holds the DEF, the scan chain report and the settings to the
rules of the floorplan: the 3:2 outline, the starting utilization, the placed utilization, the
macro orientations, grid and spacing, the channels and their blockages, the halos, the pin edges
and order, the ten chains with their domains, edges and wiring, and the routing layers.

Constraints
-----------

``constraints/cittern_nav_func.sdc`` and ``constraints/cittern_nav_shift.sdc`` hold the two modes.
Both source ``constraints/cittern_nav_common.sdc`` for the port drivers, loads, derates and the
0.5 ns slew limit. The flow uses the functional file in every stage and times the placed design
in shift mode as well, and sign-off reads both.

Scan
----

Synthesis maps only to flops whose scan twin the swap knows (``dfxtp``, ``dfrtp``, ``dfrtn``,
``dfstp``, ``dfbbn``). After the floorplan each flop is replaced by its twin, with its scan enable
on ``scan_en`` and its scan input on its own output. After global placement the flops are sorted
into chains by their clock and edge as the timer sees them in functional mode:

============ ========== ===================================
Chains       Domain     Ports
============ ========== ===================================
0 to 7       core       ``scan_in[0:7]``, ``scan_out[0:7]``
8            Ka lane    ``scan_in[8]``, ``scan_out[8]``
9            X lane     ``scan_in[9]``, ``scan_out[9]``
============ ========== ===================================

The flops of a domain are ordered along a serpentine over 40 um bands of the die, the
falling-edge flops first, and the sequence is cut into chains whose lengths differ by at most two
flops. The falling-edge flops therefore head the first chain of their domain. A flop whose data
come from another domain, an asynchronous pin or a constant, behind buffers or inverters, is the
first stage of a synchronizer. Its second stage follows it directly, so that its output still
feeds one flop only and no chain ends on it. Each scan output is driven by a buffer of its own
from the last flop of its chain. ``build/place/scan_chains.rpt`` lists every chain flop by flop
with its domain and edge.

Both modes hold ``scan_en`` constant, so the repair after placement leaves it alone and it drives
every scan flop straight from its port. The clock tree stage gives it a buffer tree, and the
repairs on the global and extracted routes buffer it again for its slew limit.

Clock trees and routing
-----------------------

Every stage from the clock tree on times both corners in one session: ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, with the macros' typical view at both. Until the design is routed, wire
estimates follow the kit's max extraction rules (``rules.openrcx.sky130A.max.calibre``) at both
corners. After detailed routing the design is extracted with the max rules for the slow corner
and the min rules for the fast corner, and each stage reads the two SPEF files by corner.
Extraction drops the router's patches from the database in memory, so it always comes after the
checkpoint is written. The hand-off SPEF is the exception: it is extracted from the final DEF as
sign-off extracts it (``flow/handoff_parasitics.tcl``), because the router's extraction reads
about 0.3 fF more on each pin of a net. The hand-off sessions and the routed path classes also
time each input of a gate on its own, as sign-off does, where the router's timer takes inputs that
carry one signal as switching together (``runs/handoff_parasitics.rst``).

Before the trees are built, each tie cell gets copies beside its loads, every input port that
reaches logic directly gets a buffer, kept by ``dont_touch`` from the repairs that would remove
it, and the three clock muxes are sized up to ``mux2_8``. The lane data nets are kept from repair,
so that each pin reaches its capture flops through its input buffer alone. The core tree is
then built by ``flow/core_clock_tree.tcl`` and matched by cell size (``doc/floorplan.rst``), and
the tree builder builds the two lane trees alone, of ``clkbuf_8``, ``clkbuf_16``, ``clkinv_8`` and
``clkinv_16`` at a slew aim of 0.22 ns, with their skew bounded at 0.3 ns and at most 500 um of
wire between two cells. The stage writes the stage tables of the core tree from placement
estimates (``build/cts/clock_stages.rpt``), which judge a tree before it is routed. Once the trees exist, the stage sets
``clock_tree_built`` and reads the functional constraints again, so that the port budgets count
from the mean clock arrival. It then repairs setup with a margin of 0.2 ns and hold with a margin of 0.15 ns, and places
the design again. Every repair of slew and load from here on aims 10% inside the limits
(``slew_margin``), because the sign-off extraction gives a little more than the router's. The shift stage reads the shift constraints on the same trees, sets the delay
cells on the scan input of each lane mux from the trees as built, and repairs the hold of the scan
paths, which the scan clock reaches through the functional trees. The global route stage matches
the core tree's taps and leaves again on the global routes before its repairs, and the shift ECO
sets the lane delay cells again from the extracted routes.

Both modes hold ``scan_en`` and ``scan_mode`` constant, and the functional mode holds
``scan_in`` too, so the timer sees no slew on their nets. Each repair of slew and load (in the
clock tree, global route and ECO stages) therefore lifts their case analysis for one extra call
and sets it again afterwards (``test_controls`` in ``flow/settings.tcl``).

Signals route on met1 to met4 and clocks on met3 and met4. The global router keeps 20% of met1
and met3 back for the detailed router, 10% of met2 and none of met4, which holds no
standard-cell pin. The stage repairs timing on the global routes, routes the repaired nets again
and repairs antennas with diodes at a margin of 30%. Every detailed route stops after 3000 s at most.

The antenna check needs the gate area behind every pin. ``scripts/antenna_views.py`` writes it
into the run-time SRAM LEFs, summed over the transistor gates that each input pin reaches in the
kit's SPICE netlist of the macro (0.6 um2 on data, address, mask and control pins, 0.222 um2 on the
clocks), and lists it in ``build/kit/*.gate_area.rpt``. It also writes the run-time copy of the
cell LEF that the flow reads, without the gate area that the kit's LEF gives the diode's pin. With
that gate area every diode counted as gate, and the router's check passed nets that the sign-off
check, which reads the platform's cell LEF, found over the ratio.

The two ECO stages repair on the extracted parasitics of the routed design, place the new cells
and route them in place. The shift ECO comes first and repairs hold in shift mode alone, and the
functional ECO then repairs setup and hold. The detailed routes leave a few long nets just over
the antenna ratio, so the functional ECO repairs antennas once more at the same margin and routes
again. The router's ``check_antennas`` on the routed database then decides further rounds of
repair and route, at most ``antenna_rounds`` (3), and the stage stops if nets are still over.

The last route can take a repaired net far round a crowded corner, which only an extraction after
that route shows. The slew repair stage therefore reads the extraction of the functional ECO,
writes the pins over the slew, load and fanout limits at ss with the test controls free
(``eco/limits_routed.rpt``), repairs them and the test control nets within the 10% margin, routes
the new nets in place and runs the antenna rounds again. It then extracts the design and writes
the same list (``eco/limits.rpt``), the extracted timing, the clock reports and the lane capture
report of the final design.

``make repair-check`` judges the database of the last repair stage (``eco/7_slew.odb``, for
releases 2.1 and 2.3 ``eco/7_limits.odb``, for release 1.2 ``lane_format/layout/4_slew.odb``, or the one
that ``REPAIR_DATABASE`` names) as sign-off does, and that stage's recipe runs it, on a DEF of its own with parasitics extracted as for the hand-off, and fails on
any pin over the slew, load or fanout limit and on negative setup or hold in either mode at ss or
ff. It only reads the database and writes ``repair_check/repair_check.rpt``
(``runs/repair_check.rst``).

Every legalization after a repair first lets the buffers and inverters at the edge of a lane
region join it when all their loads lie inside (``join_lane_regions`` in ``flow/common.tcl``).
The regions are fences, and without this the repair buffers of the lane registers lined up along
the fence edge and their wires ran back across the crowded corner.

Every legalization from the clock tree on keeps ``conb_1`` and ``and2_0`` one site from their
neighbours (``padded_masters``), because both break the kit's npc spacing rule beside some cells. The final stage adds the filler cells and the metal fill of the
platform's rules, connects every supply pin and checks placement, antennas and routing once more.

===================================== ==============================================================
Report                                Content
===================================== ==============================================================
``cts/clock_latency_CORNER.rpt``      earliest and latest clock arrival of each clock, by edge
``cts/clock_skew_CORNER.rpt``         worst skew between registers joined by a path
``cts/cts_slack.rpt``                 setup and hold of each clock at each corner after repair
``cts/shift_slack.rpt``               the same in shift mode
``eco/shift_slack.rpt``               shift mode on the extracted parasitics after the shift ECO
``route/congestion.rpt``              gcell edges over the adjusted capacity, if any
``route/route_drc.rpt``               violations left by the detailed router
``eco/eco_slack.rpt``                 setup and hold on the extracted parasitics after the ECO stage
``eco/limits_routed.rpt``             pins over the slew, load and fanout limits at ss after the ECO
``eco/limits.rpt``                    the same after the slew repair, on the final design
``eco/slew_slack.rpt``                setup and hold on the extracted parasitics of the final design
``eco/slew_lane_capture.rpt``         each lane capture flop's data delay ``d``, clock insertion
                                      ``L``, ``d - L``, setup and hold slack, and each lane's spread
===================================== ==============================================================

GDS
---

KLayout reads the final DEF with the LEF views and a run-time copy of the platform's technology
file (``build/final/cittern_nav.lyt``), in which the LEF paths are absolute and the metal fill is
mapped to each metal's fill datatype (``met1.FILL`` to 36/28 and so on). The layouts of the
standard cells and of the two SRAM macros then replace the abstract views, and the stream stops if
any cell has no layout. The pin shapes, which the DEF gives on datatype 16 alone, are copied to
the drawing datatype 20, so that wires of a level above end on them.

