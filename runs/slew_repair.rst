Slew repair after the last route
================================

In the whole sign-off run r11 (layout of commit ``54c04ec``) six pins were over the 0.5 ns slew
limit at ss, all on two scan enable nets in the Ka lane corner::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 6 pins over; worst u_ka_fifo.storage[1][5]$_DFFE_PP_/SCE 0.6201 ns
            (at most 0.5)

    load_slew36892/X                        0.500000    0.611487   -0.111487 (VIOLATED)
    load_slew46816/X                        0.500000    0.579849   -0.079849 (VIOLATED)
    load_slew46823/A                        0.500000    0.618070   -0.118070 (VIOLATED)
    u_ka_capture.rise_half[4]$_DFF_PP0_/SCE    0.500000    0.579892   -0.079892 (VIOLATED)
    u_ka_fifo.storage[1][5]$_DFFE_PP_/SCE    0.500000    0.620081   -0.120081 (VIOLATED)
    u_ka_fifo.storage[4][8]$_DFFE_PP_/SCE    0.500000    0.620077   -0.120078 (VIOLATED)

``net36892`` runs from ``load_slew36892`` (``buf_4`` at 27.1, 2940.3 um) to two FIFO flops at
x = 25.8 um and to ``load_slew46823`` (``buf_2`` at 140.8, 3079.0 um). Its pins span 113 um by
138 um, and the router took it 661 um long. ``load_slew46816`` (``buf_1`` at 144.4, 3079.0 um)
drives one capture flop 92 um to its west. The router's own extraction of r11 put the same pins
at 0.597 ns to 0.602 ns, but the ECO stage had repaired on the extraction before its last route,
and no later step looked at the limits.

Cause
-----

The global route of r11 ended with 212 tracks of overflow on 185 gcell edges, and its tightest
area lay in the Ka lane region (``GRT-9011``, 121% of what the detailed router can fill at
69.0, 3022.2 um). The lane regions are fences sized for 50% of their cells' area at global
placement, and the repairs then fill them. At the end of the ECO stage of r11 the Ka region was
74% full and the X region 55%, with 156 slew repair buffers and 261 timing rebuffers in the Ka
region against 28 and 55 in the X region. Repair buffers whose loads lay in the region but which
were not members of it were held outside the fence. In e1 48 such buffers stood at the fence, most
on its east edge (x = 140.76 um) or just south of it, and their nets ran back across the crowded
corner. Detours there lengthened nets, which drew more slew repair, which filled the corner
further.

Fix
---

* A slew repair stage (``flow/eco_slew.tcl``, ``eco/7_slew.odb``) now follows the ECO stage. It
  reads the extraction of the last route, writes the pins over the limits at ss with the test
  controls free (``eco/limits_routed.rpt``), repairs them and the test control nets within the
  10% margin, routes in place, runs the antenna rounds, extracts again and writes the same list
  for the final design (``eco/limits.rpt``).
* The lane regions are sized for 35% (``lane_region_density``), 156 um instead of 131 um.
* Before every legalization that follows a repair, a buffer or inverter within 20 um of a lane
  region whose loads all lie in it joins the region (``join_lane_regions``).

Runs
----

Each run is ``make final`` from the floorplan on, judged by
``signoff run --only antenna,electrical,slack``. Run e1 is commit ``75372f2`` (the antenna fix and
the slew repair stage), e2 a trial of the region join without the 20 um reach on top of it, and
e3 commit ``63eeede``.

===================================== ============ ============ ============ ============
Figure                                r11          e1           e2           e3
===================================== ============ ============ ============ ============
pins over the slew limit at ss        6            0            not judged   0
worst non-macro pin slew at ss        0.620 ns     under 0.5 ns 2.569 ns     under 0.5 ns
                                                                (own)
global route overflow, tracks / edges 212 / 185    230 / 210    260 / 230    14 / 14
Ka region full at the end of the ECO  74%          not measured 80%          40%
setup slack, ss (sign-off)            +0.750 ns    +1.138 ns    not judged   +0.409 ns
least hold slack (sign-off)           +0.024 ns    +0.011 ns    not judged   +0.164 ns
antenna nets over (sign-off)          8            0            not judged   0
===================================== ============ ============ ============ ============

In e1 the layout had no pin over the limits at the router's extraction before the new stage,
which resized one cell, so the clean result of e1 owed as much to a different route as to the
repair. Its corner was as crowded as in r11.

In e2 every buffer whose loads lay in a region joined it, wherever it stood. That pulled repeaters
of long nets from the south edge into the Ka region, such as the buffer behind the ``scan_in[8]``
port buffer, and left its input 3 mm long. The ECO extraction showed 4.5 ns of slew, and the new
stage left 2.569 ns at ``load_slew47696/A`` and 1.649 ns at ``scan_in_8__input36332/X``. The
reach of 20 um keeps the join to buffers that the fence pushed aside.

In e3 the corner is no longer the tightest area of the die (116% at 1159.2, 1600.8 um). The
sign-off slew check passed in both modes at every corner, the worst pins being SRAM address pins
(0.322 ns at ss, held to the 0.5 ns of the constraints). Setup slack fell by 0.34 ns against r11,
on a range correlator path in the X channel, away from the lane regions.

Not checked
-----------

``make targets`` on e3 met the lane, Gray bus and outline targets (Ka lane spread 0.172 ns at ss,
against 0.293 ns in r11) and missed the core clock insertion as before, now 4.925 ns at ss
against 4.636 ns in r11, with 0.262 ns of skew. The other sign-off checks (DRC, LVS, clocks,
IR drop and the rest) were not run on e1 to e3. The slew stage makes one repair round and does not stop when its
final list is not empty. The sign-off command remains the judge of that.
