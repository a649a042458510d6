Implementation flow
===================

The flow takes the RTL in ``rtl/`` through synthesis, floorplan, power grid, scan insertion and
placement. It is driven by ``make`` from the root of the repository, with one Tcl script for each
stage in ``flow/`` and the settings of every stage in ``flow/settings.tcl``. The commands and
versions of the tools behind each stage are listed in ``tools/README.rst``.

Running
-------

``make place`` runs every stage up to the placed design. Each stage reads the checkpoint of the
stage before it and writes its own, so a stage can be rerun alone by its target.

================================ ======================================================================
Target                           Result
================================ ======================================================================
``make synth``                   ``build/synth/cittern_nav.v``, the gate netlist, and its reports
``make synth-units``             ``build/synth_units/cells.rpt``, the cell count by unit
``make floorplan``               ``build/floorplan/5_scan_swap.odb``, floorplan, macros, pins, grid and scan flops
``make place``                   ``build/place/3_detail.odb`` and ``build/place/cittern_nav.def``
``make picture``                 ``doc/layout_placed.png`` from the placed DEF
``make check-floorplan``         the floorplan and scan rules on the placed design
``make check-floorplan-fails``   the same check on ``tests/cases/floorplan_bad``, which it must refuse
``make equivalence``             the netlist of the placed design proved equal to the RTL
``make early``                   the early sign-off checks on the placed DEF
``make ci``                      synthesis through detailed placement, then every check above
================================ ======================================================================

Four variables change a run:

====================== =================================================================================
Variable               Use
====================== =================================================================================
``BUILD``              folder for every product, ``build`` by default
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
                                                         on address and mask pins, and with a gate area of
                                                         0.06 um2 on every input pin for the antenna check
synthesis           ``build/synth/cittern_nav.v``        slow corner, functional constraints, registers kept
floorplan           ``floorplan/1_floorplan.odb``        die, core, rows and tracks from the cell area
macros              ``floorplan/2_macros.odb``           record column, filter stack, channel blockages, taps
pins                ``floorplan/3_pins.odb``             ports by interface on the west, north and south edges
power               ``floorplan/4_power.odb``            rails, straps, macro connections, supply pins
scan swap           ``floorplan/5_scan_swap.odb``        every flop replaced by its scan twin
global placement    ``place/1_global.odb``               clock muxes at their pins, lane regions, synchronizer
                                                         nets kept from repair, timing-driven placement
scan stitching      ``place/2_scan_stitch.odb``          ten chains ordered by location
detailed placement  ``place/3_detail.odb``               design repair, legal placement, DEF and netlists
shift mode          ``place/shift_slack.rpt``            the placed design timed in shift mode
trial route         ``place/routability.rpt``            a global route of a copy of the placed design
=================== ==================================== =======================================================

Every stage after the floorplan reads the functional constraints and the slow library. The timing
reports of global and detailed placement (``global_slack.rpt``, ``placed_slack.rpt`` and the
worst paths of each clock in ``placed_setup_CLOCK.rpt``) are taken at ss_100C_1v60 with the
derates and uncertainties of the constraints and ideal clocks. ``routability.rpt`` and
``congestion.rpt`` hold the result of the trial route, which changes nothing and is made by a
script in ``tools/``, since the command belongs to the layout tool alone. ``cittern_nav.v`` is the netlist of the placed design without its taps, and
``cittern_nav_equivalence.v`` the same without the scan outputs.

Checks
------

The flow stops at the first of these faults:

* a constraint that matches no object, in synthesis or in any layout stage
* a port without a delay or an endpoint without a constraint (``check_setup``), before global
  placement, after stitching, after detailed placement and in shift mode
* a path between two clocks without a bound of its own
* a macro that its name pattern does not find exactly once, or that does not fit the core
* a supply pin left off its net, or a supply net whose shapes are not all joined
* a flop without a scan twin, a scan flop without a functional clock, or a chain that would end on
  the first stage of a synchronizer
* a fault of the detailed placement that ``check_placement`` reports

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
every scan flop straight from its port. Its buffer tree is left to the clock tree stage, which
follows placement.
