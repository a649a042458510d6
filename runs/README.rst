Runs
=== =========== ================== ======== ======== ========= =========== ======= ========== =========================
Run Correlators Stage reached      WNS (ns) TNS (ns) Hold (ns) Overflow    DRC     Area (um2) Record
=== =========== ================== ======== ======== ========= =========== ======= ========== =========================
s1  77          synthesis          -2.15    n/a      n/a       n/a         n/a     2,997,499  ``crossing_bounds.rst``
s2  77          synthesis          -0.31    n/a      n/a       n/a         n/a     3,001,316  ``crossing_bounds.rst``
s3  42 to 77    synthesis          n/a      n/a      n/a       n/a         n/a     see record ``synthesis_size.rst``
p1  77          detailed placement +0.023   0.000    +0.171    277%, fails not run 3,194,046  ``placement_density.rst``
p2  77          detailed placement -0.193   -0.649   +0.172    118%        not run 3,195,910  ``placement_density.rst``
p3  77          detailed placement +0.074   0.000    +0.172    117%        not run 3,195,516  ``placement_density.rst``
p4  42          detailed placement -0.125   -0.134   +0.173    117%        not run 3,048,133  ``placement_density.rst``
p5  42          detailed placement +0.369   0.000    +0.173    120%        not run 3,052,056  ``placement_density.rst``
p6  42          detailed placement -0.032   -0.049   +0.172    116%        not run 3,195,452  ``placement.rst``
p7  77          detailed placement -0.202   -0.606   +0.172    120%        not run 3,353,994  ``placement.rst``
p8  42          detailed placement +0.000   0.000    +0.172    116%        not run 3,195,452  ``placement.rst``
p9  42          detailed placement +0.385   0.000    +0.172    121%        not run 3,188,608  ``placement.rst``
c1  42          clock tree         -0.135   -0.300   +0.150    n/a         not run n/a        ``clock_tree.rst``
c2  42          clock tree         -0.826   -2.532   +0.141    n/a         not run n/a        ``clock_tree.rst``
c3  42          clock tree         +0.136   0.000    +0.150    n/a         not run 3,203,417  ``clock_tree.rst``
c4  42          clock tree         +0.135   0.000    +0.150    n/a         not run n/a        ``clock_tree.rst``
r1  42          detailed route     +0.448   0.000    +0.131    172 tracks  0       3,214,565  ``routing.rst``
r2  42          detailed route     +0.033   0.000    +0.109    684 tracks  0       n/a        ``routing.rst``
r3  42          detailed route     +0.453   0.000    +0.128    4 tracks    0       n/a        ``routing.rst``
r4  42          GDS                +0.454   0.000    +0.181    1 track     0       3,217,480  ``routing.rst``
r8  42          GDS                +0.317   0.000    +0.174    2 tracks    4       3,221,427  ``routing.rst``
r9  42          GDS                +0.245   0.000    +0.160    1 track     0       3,214,108  ``routing.rst``
r10 42          whole sign-off     +0.436   0.000    +0.174    1 track     0       3,211,471  ``whole_signoff.rst``
t1  42          clock tree         n/a      n/a      n/a       n/a         not run n/a        ``clock_insertion.rst``
t2  42          clock tree         n/a      n/a      n/a       n/a         not run n/a        ``clock_insertion.rst``
t3  42          GDS                n/a      n/a      n/a       n/a         0       n/a        ``clock_insertion.rst``
t4  42          GDS                n/a      n/a      n/a       n/a         0       n/a        ``clock_insertion.rst``
t5  42          GDS                n/a      n/a      n/a       n/a         0       n/a        ``clock_insertion.rst``
t6  42          GDS                n/a      n/a      n/a       n/a         0       n/a        ``clock_insertion.rst``
t7  42          GDS                n/a      n/a      n/a       n/a         0       n/a        ``clock_insertion.rst``
r11 42          whole sign-off     +0.750   0.000    +0.024    212 tracks  0       3,242,980  ``whole_signoff.rst``
g1  42          global route       n/a      n/a      n/a       8 tracks    not run n/a        ``congestion.rst``
g2  42          global route       +0.400   n/a      n/a       22 tracks   not run n/a        ``congestion.rst``
g3  42          global route       +0.213   n/a      n/a       3 tracks    not run n/a        ``congestion.rst``
g4  42          sign-off slack     +0.494   0.000    +0.156    1 track     0       3,249,216  ``congestion.rst``, ``hold.rst``
g5  42          global route       +0.192   n/a      n/a       1 track     not run n/a        ``congestion.rst``
g6  42          global route       n/a      n/a      n/a       4,169       not run n/a        ``congestion.rst``
g7  42          global route       +0.227   n/a      n/a       6 tracks    not run n/a        ``congestion.rst``
g8  42          global route       n/a      n/a      n/a       3,888       not run n/a        ``congestion.rst``
g9  42          global route       n/a      n/a      n/a       2,134       not run n/a        ``congestion.rst``
g10 42          global route       +0.208   n/a      n/a       14 tracks   not run n/a        ``congestion.rst``
e1  42          sign-off items     +1.138   0.000    +0.011    230 tracks  0       3,244,353  ``antenna.rst``, ``slew_repair.rst``
e2  42          GDS                n/a      n/a      n/a       260 tracks  0       3,234,145  ``slew_repair.rst``
e3  42          sign-off items     +0.409   0.000    +0.164    14 tracks   0       3,213,459  ``antenna.rst``, ``slew_repair.rst``
h1  42          hand-off views     n/a      n/a      n/a       n/a         n/a     n/a        ``handoff_views.rst``
t8  42          GDS                n/a      n/a      n/a       n/a         0       n/a        ``clock_insertion.rst``
t9  42          GDS                n/a      n/a      n/a       n/a         0       n/a        ``clock_insertion.rst``
t10 42          sign-off items     +1.162   0.000    +0.169    2 tracks    0       n/a        ``clock_insertion.rst``
t11 42          GDS                n/a      n/a      n/a       n/a         0       n/a        ``clock_insertion.rst``
t12 42          GDS                n/a      n/a      n/a       n/a         0       n/a        ``clock_insertion.rst``
t13 42          clock tree         n/a      n/a      n/a       n/a         not run n/a        ``clock_insertion.rst``
r12 42          whole sign-off     +1.162   0.000    +0.169    0           0       3,226,125  ``whole_signoff.rst``
t14 42          GDS                n/a      n/a      n/a       3 tracks    0       3,251,202  ``clock_insertion.rst``
t15 42          sign-off items     +0.970   0.000    +0.121    3 tracks    0       3,238,636  ``clock_insertion.rst``
t16 42          GDS                n/a      n/a      n/a       1 track     0       3,255,267  ``clock_insertion.rst``
t17 42          clock tree         n/a      n/a      n/a       n/a         not run n/a        ``clock_insertion.rst``
t18 42          sign-off items     +0.975   0.000    +0.125    3 tracks    0       3,238,776  ``clock_insertion.rst``
r13 42          whole sign-off     +0.975   0.000    +0.125    3 tracks    0       3,238,776  ``whole_signoff.rst``
f1  42          ECO patch          -24.028  -368.486 +0.689    n/a         not run n/a        ``lane_format_eco.rst``
f2  42          ECO patch, stopped n/a      n/a      n/a       n/a         not run n/a        ``lane_format_eco.rst``
f3  42          ECO GDS            +0.030   0.000    +0.166    n/a         0       n/a        ``lane_format_eco.rst``
f4  42          sign-off items     n/a      n/a      n/a       n/a         0       n/a        ``lane_format_eco.rst``
f5  42          sign-off items     n/a      n/a      n/a       n/a         0       n/a        ``lane_format_eco.rst``
f6  42          sign-off items     n/a      n/a      n/a       n/a         0       n/a        ``lane_format_eco.rst``
f7  42          ECO GDS            n/a      n/a      n/a       n/a         0       n/a        ``lane_format_eco.rst``
f8  42          sign-off items     +0.352   0.000    +0.126    n/a         0       3,242,261  ``lane_format_eco.rst``
r14 42          whole sign-off     see text n/a      n/a       3 tracks    0       3,242,261  ``whole_signoff.rst``
r15 42          whole sign-off     +0.352   0.000    +0.126    n/a         0       3,242,261  ``whole_signoff.rst``
s4  42          synthesis          +0.732   n/a      n/a       n/a         n/a     2,898,402  ``grade_synthesis.rst``
p10 42          detailed placement +0.134   0.000    +0.171    routable    not run 3,210,837  ``grade_synthesis.rst``
b1  42          bench              n/a      n/a      n/a       n/a         n/a     n/a        ``grade_layout.rst``
v1  42          whole sign-off     +0.377   0.000    +0.112    1 track     0       3,251,438  ``grade_layout.rst``
v2  42          sign-off items     +0.443   0.000    +0.133    1 track     0       3,247,000  ``grade_layout.rst``
v3  42          sign-off items     +0.673   0.000    +0.108    1 track     0       3,261,733  ``grade_layout.rst``
v4  42          sign-off items     +0.691   0.000    +0.103    1 track     0       3,267,814  ``grade_layout.rst``
r16 42          whole sign-off     see text n/a      n/a       1 track     n/a     3,267,814  ``whole_signoff.rst``
r17 42          whole sign-off     +0.691   0.000    +0.103    1 track     0       3,267,814  ``whole_signoff.rst``
w0  42          whole sign-off     +0.691   0.000    +0.103    1 track     0       3,267,814  ``power.rst``
w1  42          sign-off power     n/a      n/a      n/a       n/a         not run n/a        ``power.rst``
w2  42          sign-off power     n/a      n/a      n/a       n/a         not run n/a        ``power.rst``
w3  42          sign-off power     n/a      n/a      n/a       n/a         not run n/a        ``power.rst``, ``low_power_layout.rst``
w4  42          sign-off items     +0.635   0.000    +0.090    n/a         not run 3,311,151  ``power.rst``, ``low_power_layout.rst``
w5  42          GDS                n/a      n/a      n/a       n/a         not run n/a        ``low_power_layout.rst``
w6  42          GDS                n/a      n/a      n/a       n/a         not run n/a        ``low_power_layout.rst``
w7  42          GDS                n/a      n/a      n/a       n/a         not run n/a        ``low_power_layout.rst``
w8  42          GDS, hand-off      n/a      n/a      n/a       n/a         not run n/a        ``low_power_layout.rst``
k1  42          probe              n/a      n/a      n/a       n/a         n/a     n/a        ``doc/verification.rst``
q1  42          equivalence        n/a      n/a      n/a       n/a         n/a     n/a        ``equivalence_releases.rst``
q2  42          equivalence        n/a      n/a      n/a       n/a         n/a     n/a        ``equivalence_releases.rst``
q3  42          equivalence        n/a      n/a      n/a       n/a         n/a     n/a        ``equivalence_releases.rst``
q4  42          equivalence        n/a      n/a      n/a       n/a         n/a     n/a        ``equivalence_releases.rst``
q5  42          equivalence        n/a      n/a      n/a       n/a         n/a     n/a        ``equivalence_releases.rst``
q6  42          proof              n/a      n/a      n/a       n/a         n/a     n/a        ``equivalence_releases.rst``
q7  42          proof              n/a      n/a      n/a       n/a         n/a     n/a        ``equivalence_releases.rst``
r18 42          clock tree         n/a      n/a      n/a       n/a         not run n/a        ``low_power_layout.rst``
r19 42          whole sign-off     -0.159   -0.243   +0.144    n/a         0       n/a        ``whole_signoff.rst``, ``low_power_layout.rst``
x1  42          repair check       -0.159   -0.243   +0.144    n/a         n/a     n/a        ``repair_check.rst``
x2  42          repair check       +0.975   0.000    +0.125    n/a         n/a     n/a        ``repair_check.rst``
x3  42          repair check       n/a      n/a      n/a       n/a         n/a     n/a        ``repair_check.rst``
x4  42          repair check       +0.691   0.000    +0.103    n/a         n/a     n/a        ``repair_check.rst``
x5  42          repair check cases n/a      n/a      n/a       n/a         n/a     n/a        ``repair_check.rst``
x6  42          repair check       +0.352   0.000    +0.126    n/a         n/a     n/a        ``repair_check.rst``
n0  42          database read      n/a      n/a      n/a       2,047       n/a     n/a        ``low_power_layout.rst``
n1  42          GDS, hand-off      -0.704   -15.534  +0.174    1,611       0       3,318,745  ``low_power_layout.rst``
n2  42          routed repair      +0.171   0.000    +0.157    n/a         n/a     n/a        ``low_power_layout.rst``
n3  42          global route       n/a      n/a      n/a       11,423      not run n/a        ``low_power_layout.rst``
v1  42          placement          +0.095   0.000    n/a       280         not run n/a        ``low_power_layout.rst``
v2  42          placement          n/a      n/a      n/a       n/a         not run n/a        ``low_power_layout.rst``
l1  42          lane buffers       n/a      n/a      n/a       n/a         n/a     n/a        ``low_power_layout.rst``
n4  42          GDS, hand-off      +0.623   0.000    +0.064    0           0       3,285,876  ``low_power_layout.rst``
l2  42          lane buffers       n/a      n/a      n/a       n/a         n/a     n/a        ``low_power_layout.rst``
n5  42          GDS, hand-off      +1.047   0.000    +0.159    0           0       3,289,142  ``low_power_layout.rst``
x7  42          repair check       +0.623   0.000    +0.064    n/a         n/a     n/a        ``low_power_layout.rst``
x8  42          repair check       +1.047   0.000    +0.159    n/a         n/a     n/a        ``low_power_layout.rst``
r20 42          whole sign-off     +1.047   0.000    +0.159    0           0       3,222,552  ``whole_signoff.rst``
r21 42          sign-off of 2.1    +1.047   0.000    +0.159    0           0       3,222,552  ``whole_signoff.rst``
m1  42          mutants            n/a      n/a      n/a       n/a         n/a     n/a        ``survivors.rst``
m2  42          probe              n/a      n/a      n/a       n/a         n/a     n/a        ``survivors.rst``
m3  42          probe              n/a      n/a      n/a       n/a         n/a     n/a        ``survivors.rst``
m4  42          proof, no answer   n/a      n/a      n/a       n/a         n/a     n/a        ``survivors.rst``
m5  42          proof              n/a      n/a      n/a       n/a         n/a     n/a        ``survivors.rst``
d0  42          figures read       n/a      n/a      n/a       n/a         n/a     n/a        ``testbench_release.rst``
d1  42          bench              n/a      n/a      n/a       n/a         n/a     n/a        ``testbench_release.rst``
d2  42          function checks    n/a      n/a      n/a       n/a         n/a     n/a        ``testbench_release.rst``
d3  42          bench, faults      n/a      n/a      n/a       n/a         n/a     n/a        ``testbench_release.rst``
d4  42          bench, faults      n/a      n/a      n/a       n/a         n/a     n/a        ``testbench_release.rst``
d5  42          bench, seeds       n/a      n/a      n/a       n/a         n/a     n/a        ``testbench_release.rst``
d6  42          release sign-off   +0.975   0.000    +0.125    1 track     0       3,172,186  ``testbench_release.rst``
d7  42          release sign-off   +0.691   0.000    +0.103    1 track     0       3,201,224  ``testbench_release.rst``
r22 42          layouts, stopped   n/a      n/a      n/a       n/a         n/a     n/a        ``testbench_release.rst``
r23 42          whole sign-off     +1.047   0.000    +0.159    0           0       3,222,552  ``testbench_release.rst``
a1  42          repair check       +0.485   0.000    -0.075    n/a         n/a     n/a        ``fixes_release.rst``
a2  42          GDS                +0.530   0.000    +0.146    n/a         0       n/a        ``fixes_release.rst``
a3  42          repair check       n/a      n/a      +0.118    n/a         n/a     n/a        ``fixes_release.rst``
a4  42          repair check       +0.742   0.000    +0.174    n/a         n/a     n/a        ``fixes_release.rst``
a5  42          GDS                +0.676   0.000    +0.162    4 tracks    0       3,282,716  ``fixes_release.rst``
a6  42          GDS                +0.825   0.000    +0.149    3 tracks    0       3,269,682  ``fixes_release.rst``
d8  42          bench, faults      n/a      n/a      n/a       n/a         n/a     n/a        ``fixes_release.rst``
r24 42          sign-off of 2.3    +0.675   0.000    +0.162    4 tracks    0       3,282,716  ``fixes_release.rst``
d9  42          gate level         n/a      n/a      n/a       n/a         n/a     n/a        ``fixes_release.rst``
r25 42          sign-off of 1.3    +0.825   0.000    +0.149    3 tracks    n/a     3,269,682  ``fixes_release.rst``
j1  42          project checks     n/a      n/a      n/a       n/a         n/a     n/a        ``fixes_release.rst``
j2  42          project checks     n/a      n/a      n/a       n/a         n/a     n/a        ``fixes_release.rst``
r26 42          release sign-off   +0.675   0.000    +0.162    4 tracks    0       3,282,716  ``fixes_release.rst``
r27 42          release sign-off   +0.825   0.000    +0.149    3 tracks    0       3,269,682  ``fixes_release.rst``
a7  42          GDS                +0.860   0.000    +0.148    4 tracks    0       3,269,994  ``fixes_release.rst``
d10 42          clock check        n/a      n/a      n/a       n/a         n/a     n/a        ``fixes_release.rst``
r28 42          release sign-off   +0.859   0.000    +0.148    4 tracks    0       3,269,994  ``fixes_release.rst``
r29 42          record             n/a      n/a      n/a       n/a         n/a     n/a        ``fixes_release.rst``
j3  42          project checks     n/a      n/a      n/a       n/a         n/a     n/a        ``fixes_release.rst``
d11 42          bench, faults      n/a      n/a      n/a       n/a         n/a     n/a        ``fixes_release.rst``
r30 42          release sign-off   +0.675   0.000    +0.162    4 tracks    0       3,282,716  ``fixes_release.rst``
r31 42          release sign-off   +0.859   0.000    +0.148    4 tracks    0       3,269,994  ``fixes_release.rst``
r32 42          GDS, clean clone   n/a      n/a      n/a       n/a         n/a     n/a        ``fixes_release.rst``
j4  42          project checks     n/a      n/a      n/a       n/a         n/a     n/a        ``fixes_release.rst``
r33 42          whole sign-off     +0.675   0.000    +0.148    4 tracks    0       n/a        ``fixes_release.rst``
=== =========== ================== ======== ======== ========= =========== ======= ========== =========================

Runs s1, s2 and p1 to p5 were made on earlier states of the RTL, and p6 and p7 on the complete
RTL, with the 0.5 ns slew limit of the constraints, which adds about 1,000 repair buffers. Run p6
is the layout of the RTL default, 42 correlators. Run p8 is the same layout after every scan and
functional output got a budget in both modes, which moved the placement. Run p9 is the CI run of
a clean clone at commit ``18e8418``, after the fixes for random start states: 66,277 synthesized
cells, starting utilization 45.90%, Ka and X lane setup +0.062 ns and +0.232 ns, shift mode
+6.270 ns setup and +0.473 ns hold. The records
``equivalence_job.rst``, ``early_signoff.rst`` and ``scan_and_checks.rst`` cover the equivalence
job, the early sign-off of the constraints and the faults that the checks found in the flow.

Runs c1 to r8 start from the placement of p8. From c1 on, slack is taken at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold with propagated clocks. Runs c1 to c4 rest on placement estimates
after the repair that follows the tree, and runs r1 to r4 on the flow's own extraction after
routing. Runs r8 and r9 give the sign-off command's own figures on the final DEF, whose slack
items all pass, and its DRC markers on the GDS. The other DRC counts are the router's violations.
Overflow is counted against the capacity left after the layer adjustments. Runs r5 to r7 were
sign-off rounds on the way to r8 and are described in ``routing.rst``.

Run r10 is the first whole sign-off run, on the layout of commit ``dd2e39d``, and run r11 the
whole sign-off run on the layout of commit ``54c04ec``, which is the RTL freeze. Their WNS and
hold come from the sign-off command at ss and ff, their DRC count from the kit's deck on the GDS.
The trials t1 to t7 changed the clock tree alone and were judged by the tree's insertion and skew
(``clock_insertion.rst``), so their slack columns are left empty.

Runs g1 to g10 changed the floorplan and the placement density on the flow of the RTL freeze and
were judged at global route, g4 also by the sign-off slack check on its routed layout. Runs e1 to
e3 changed the antenna views and added the slew repair after the last route, on the floorplan of
r11, and were judged by the sign-off antenna, electrical and slack checks alone (commits
``75372f2`` and ``63eeede``). Run h1 rebuilt and read back the hand-off views of r11's layout, whose
timing views had been written without wires. The trials t8 to t13 changed the core clock tree
alone, t8 and t9 on the floorplan of g4 and t10 to t12 on the flow with the antenna and slew
stages. Run t10 was also judged by the sign-off slack, clocks and electrical checks.

Run r12 is the release run, ``make signoff`` on a clean clone of commit ``ec1d77f``, with the
design area of the final database as in the other rows.

The trials t14 to t18 build the core clock tree by the flow's own script, on the flow of commit
``197c1ae`` and its successors. Their WNS and hold come from the sign-off slack check where it was
run (t15 and t18), and the overflow is what the global route leaves, one track at each of three
macro corners, which the detailed router clears.

Run r13 is the release run of release 1.1, ``make signoff`` on a clean clone of commit ``00f5d6b``.
The trials f1 to f8 are the ECO of release 1.2 on r13's layout (``lane_format_eco.rst``); their
slack comes from the flow's own extraction after the last stage they reached, or from the sign-off
slack check where it was run, and the DRC count is the router's. Run r14 was ``make signoff`` on a
clean clone of commit ``a7494c7``: release 1.1's configuration passed, and the sign-off run of
release 1.2 was killed for want of memory beside it, so ``make signoff`` now runs the two one after
the other. Run r15 is the release run of release 1.2, on commit ``1dd41a6``. Rows r14 and r15 give
the area of release 1.2's layout.

Runs s4 to v4 are the 90 MHz grade, release 2.0, whose slack is against the 11.111 ns period. The
WNS of s4 is the layout tool's timer on the synthesized netlist with ideal clocks and no wires, and
p10's is at placement with the wire estimate. Run b1 ran the grade's bench runs alone, with both
throughput goals met. Runs v1 to v4 went to GDS and were judged by the sign-off command, v1 by a
whole run and v2 to v4 by its slack, clocks and electrical checks; they differ in two bounds of
the core clock tree (``grade_layout.rst``). Their area is the final database's, and the DRC count
the router's, except v1's, which is the kit's deck on the GDS. Run r16 was ``make signoff`` on
commit ``96180c7`` and stopped in the grade's sign-off when the disk filled; run r17, on commit
``6b30702``, is the release run of 2.0. Rows r16 and r17 give the grade's figures.

Run h2 took the grade's layout from a build of a clean clone of commit ``cabedf3``, equal to r17's
in its path classes and its sign-off slack, and traced the hand-off SPEF against sign-off's own extraction
(``handoff_parasitics.rst``). Its hand-off views are built by the changed flow, and its figures in
the release notes (*Releases*, section *Figures of release 2.0*) replace r17's where they come from
the hand-off.

Runs w0 to w8 are release 2.1, the 90 MHz grade with its clock power cut, and w0 is release 2.0
built again from a clean clone of commit ``cabedf3`` with r17's figures, the baseline of the power
goal. Runs w1 to w3 take the three parts of the clock gating patch one after the other and were
judged by the sign-off power check alone. Runs w4 to w8 change the core clock tree and the outline
(``low_power_layout.rst``): w4 was judged by the sign-off slack, clocks, electrical and power
checks, and w5 to w8 by ``make targets`` on their routed layouts, w8 also by its hand-off views and
lane report. Run k1 is the macro shift probe on release 2.0's placed netlist, which it must refuse,
and on a copy whose ``csb0`` pins are held by ``scan_en`` (``doc/verification.rst``). Runs q1 to q3
compare the RTL of releases 2.0 and 2.1, runs q4 and q5 repeat the comparison and its faulty input
with both clock pins of every macro set aside, and runs q6 and q7 are the proof of the macro gates'
enable and its failing copies. Run r18 was ``make signoff`` on a clean clone of commit
``bdae1e5``, stopped by hand at release 2.1's tree stage once the X lane's hold was seen to miss. Run r19, on commit ``c6645dd``, is the
release run of 2.1: releases 1.1 and 1.2 passed, and release 2.1 missed the slack and electrical
checks on one net. Row r19 gives release 2.1's figures.

Runs x1 to x6 judge the databases of the last repair stage by ``make repair-check``
(``repair_check.rst``): x1 on release 2.1 of r19, which fails on the net that r19's sign-off
failed, x2 on release 1.1 and x6 on release 1.2 of r19, and x4 on release 2.0 of r17, which pass.
Run x3, on release 1.2, stopped in its first timing session, and x6 repeated it. Run x5 ran
``make repair-check-fails``. Their WNS, TNS and hold equal the sign-off figures of the same
layouts.

Runs n0 to n5, v1, v2, l1 and l2 close release 2.1's last misses (``low_power_layout.rst``). Run n0
read r19's routed databases. Runs n1, n4 and n5 built release 2.1 from r19's synthesized netlist to
its hand-off views, and their WNS, TNS and hold are the repair check's at ss where one was run (n4,
n5) and else the router's after the routed repair stage (n1); their overflow is that of the first
global route, in tracks. Run n2 was the routed repair stage on a copy of r19's last database, with
the router's figures. Run n3 was stopped after its first global route. Runs v1 and v2 were
placements judged by a trial global route, whose count of tracks above 115% is in the overflow
column (r19's placement: 2,788); v2 tried the placer's uniform density and was stopped before it
was judged, once v1's derived density had passed. Runs l1 and l2 put each lane buffer on the
routed layouts of n1 and n4 and timed them with the hand-off parasitics. Runs x7 and x8 are the
repair check on n4's and n5's last repair.

Run r20 is ``make signoff`` on a clean clone of commit ``0adc3a3``: releases 1.1 and 1.2 passed,
byte for byte as in r19, every project check passed, and release 2.1's sign-off failed only on two
rows of ``tb/pending`` that nothing failed under. Run r21 is the sign-off command on release 2.1's
configuration alone, on r20's build from a clean clone of commit ``5f2c6eb``, and passed. Rows r20
and r21 give release 2.1's figures; their area is the sign-off command's cell and macro area.

Runs m1 to m5 answer the three mutants that survive the locked bench on release 2.1
(``survivors.rst``). Run m1 was the sign-off command's mutant check, which names them. Runs m2 and m3
were the carry run on release 2.1 and on a copy with the tag mutant, alone and with loads placed after
Ka dumps (``make survivor-tag``). Run m4 compared two whole copies of the filter and gave no answer, and
run m5 proved the narrower statement on the filter's read register (``make survivor-proofs``).

Runs d0 to d7, r22 and r23 belong to release 2.2, the testbench release (``testbench_release.rst``).
Run d0 read the own-bench figures from the reports of r20 and w0, d1 and d2 judged the merged run
lists with the sign-off command's function checks, d3 to d5 ran single tests, their fault copies and
random starts, and d6 and d7 applied the release bars to release 1.1 on r20's build and to release
2.0 on w0's. Rows d6 and d7 give the sign-off figures of those layouts, with the sign-off command's
cell and macro area. Run r22, ``make signoff`` on commit ``289b6e0``, built its three layouts byte
for byte as in r20 and was stopped when its sign-off runs refused ``--record`` with ``--release``.
Run r23 is ``make signoff`` on a clean clone of commit ``4426a57``.

Runs a1 to a7, d8 to d10, j1, j2 and r24 to r27 belong to releases 1.3 and 2.3, the RTL fixes
(``fixes_release.rst``). Runs a1 to a6 are layouts from synthesis judged by the repair check of their
last repair stage, whose setup and hold at ss and ff they give; a5 and a6 are the released layouts of
releases 2.3 and 1.3. Run d8 ran the four new tests on the sources with and without the fixes, and d9
the gate-level check of release 2.3 after the breaks test's change. Runs r24 and r25 wrote the
sign-off record of the two releases, j1 and j2 are the project's own checks, and r26 and r27 the
sign-off runs with the release bars. Run a7 is release 1.3 with its tree leaves held to 0.20 ns, and d10 its
sign-off clock check alone. Their figures are the sign-off command's, with the router's design
area of the final database. Runs r28 to r31 are the further sign-off runs of the two releases, j3
and j4 the project's checks on a7 and on the new bench, and d11 the model case ``model_loops`` with
its failing copies. Run r32 was ``make signoff`` on a clean clone of commit ``6503d14``, stopped for
memory after it had rebuilt both layouts. Run r33 is ``make signoff`` on a clean clone of commit
``69e46ac``, which signs off both releases. Its row gives the worse figure of the two: setup of
release 2.3, hold of release 1.3.
