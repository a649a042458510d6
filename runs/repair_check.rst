Repair check
============

In the release run r19 the last repair stage of release 2.1 left one net over the slew and load
limits and a setup miss on the same chain, and the build went on to GDS, because the stage only
writes its reports (``low_power_layout.rst``). Those reports also come from the router's extraction
and timer, which read the net differently from sign-off. ``make repair-check`` now judges the
database of the last repair stage as sign-off judges the final layout, and fails when it misses.

The check writes a DEF of the database into ``repair_check/`` of the build, extracts the slow and
fast parasitics from it with the hand-off's script, and times each mode at each corner in an
OpenROAD session of its own, set up as sign-off's timing session: the kit's own SRAM views, the
SPEF read before and after the constraints, propagated clocks and on-chip variation. Each session
writes the slew, load and fanout rows of the timer (the worst 500 and every violator), the worst
setup and hold over all ends with their start and end points, and the count of loaded nets
without parasitics. ``scripts/repair_check.py`` then applies sign-off's rules to those rows. The
address pins listed under ``[[timing.macro_pin]]`` in the release's sign-off configuration are held
to the constraints' 0.5 ns in place of the kit's 0.04 ns, and antenna diodes count as load but not
as fanout. It exits 1 on any pin over a limit, negative setup or hold, or a net without parasitics,
and 2 when a report is missing or a line cannot be read. The database is only read, and the stage
that wrote it keeps its checkpoint and input hash.

The sessions run in OpenROAD and not in the router, because the router's slew check leaves out
pins that case analysis holds constant. In shift mode it found 11 of sign-off's 14 pins over on
release 2.1, and its slacks differed by up to 3 ps (``tools/README.rst``). OpenROAD cannot read the
shift constraints while the functional mode is loaded, so each mode and corner has a session of
its own, as in sign-off, and no session holds two corners.

Results
-------

The four databases are those that r19 built (releases 1.1, 1.2 and 2.1) and the one of run r17
(release 2.0). Each run was ``make repair-check THREADS=3`` with ``RELEASE`` and
``REPAIR_DATABASE`` set and ``BUILD=build/xN``, and took 6 to 7.5 minutes and at most 1.3 GB.

===== ======= ============================== ========= ======== ========= ========= ===========
Run   Release Database                       Setup ss  Hold     Slew over Load over Result
===== ======= ============================== ========= ======== ========= ========= ===========
x1    2.1     ``grade_low_power/eco/7_slew`` -0.1593   +0.1441  14        1         fail
x2    1.1     ``eco/7_slew``                 +0.9748   +0.1249  0         0         pass
x3    1.2     ``lane_format/layout/4_slew``  n/a       n/a      n/a       n/a       stopped
x6    1.2     ``lane_format/layout/4_slew``  +0.3519   +0.1256  0         0         pass
x4    2.0     ``grade_90mhz/eco/7_slew``     +0.6912   +0.1030  0         0         pass
===== ======= ============================== ========= ======== ========= ========= ===========

Setup is the worst at ss in the functional mode and hold the worst over both modes and corners,
in ns, and the pins over are those at ss in the functional mode. The fail of x1 is the one that
r19's sign-off found. Lines of its report:

.. code-block:: text

   slew         func/ss_100C_1v60   1.606 ns    0.5    MISS  load_slew61611/A on net57764, 14 pins over
   capacitance  func/ss_100C_1v60   207.4 fF    198.7  MISS  load_slew61610/X on net57764, 1 pin over
   setup        func/ss_100C_1v60   -0.1593 ns  0      MISS  u_ka.u_carrier_nco.captured_phase[23]$_DFFE_PP0P_/Q to u_ka.u_observables.doppler_difference[42]$_DFFE_PP0P_/D (setup), 2 of 37858 ends miss, -0.2427 ns in all
   slew         func/ff_n40C_1v95   0.6102 ns   0.5    MISS  load_slew61611/A on net57764, 6 pins over
   slew         shift/ss_100C_1v60  1.606 ns    0.5    MISS  load_slew61611/A on net57764, 14 pins over
   result MISS: 7 of 24 items over their limits

The other two misses are the load in shift mode at ss and the slew in shift mode at ff. Releases
1.1, 1.2 and 2.0 pass, as expected, so no finding stands against them.

Against sign-off
----------------

The check reads the database of the last repair, sign-off the final layout with fill. On all four
layouts the check's worst setup and hold in both modes at ss and ff equal the figures of the same
release's sign-off report to within 0.001 ps, the endpoints are the same, and the count of pins
over the slew, load and fanout limits is the same in every mode and corner. On release 2.1:

================================ ====================== ====================== ==================
Figure                           Stage reports          Repair check (x1)      Sign-off (r19)
================================ ====================== ====================== ==================
setup, functional, ss            -0.321 ns              -0.1593 ns             -0.1593 ns
ends missing setup               not given              2, -0.2427 ns in all   2, -0.2427 ns
slew at ``load_slew61611/A``     1.680 ns               1.606 ns               1.606 ns
pins over the slew limit, ss     14                     14                     14
load at ``load_slew61610/X``     218 fF                 207.4 fF               207.4 fF
the build                        goes on                stops (exit 1)         FAIL
================================ ====================== ====================== ==================

The stage reports are ``eco/limits.rpt`` and ``eco/slew_slack.rpt`` (as ``low_power_layout.rst``
gives it), from the router's extraction and timer. Sign-off counts its setup ends by kind (29,126
setup ends on release 2.1), where the check counts every end of the late side (37,858, recovery
and clock gating checks among them).

Where nothing is over, the pin shown is the one with the least slack to its own limit. For slew that
is a macro mask pin, which keeps the kit's 0.04 ns limit and sees about 0.001 ns. Sign-off shows the
first row of its report there, a macro address pin at 0.3946 ns against 0.5 ns, and the check gives
that pin the same figure.

Not covered
-----------

Run x3 stopped in its first timing session, whose log ends after the DEF was read, with no message.
The same session then passed by hand, and run x6 repeated x3 whole and passed. The cause was not
found. The check judges slew, load, fanout, setup and hold alone. Pulse width, minimum period, clock
slew and skew, port budgets and the rest of sign-off are not part of it. It is not yet called from
the recipe of the last repair stage. ``make repair-check-fails`` (run x5) passed every case of
``tests/cases/repair_check_bad``.
