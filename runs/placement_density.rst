Placement density
=================

The first placements packed the standard cells at a target density of 60%. At
``RANGE_CORRELATORS`` = 77 the trial global route after detailed placement then stopped for
congestion. Its tightest area, at (1407.6, 2001.0) to (1435.2, 2028.6) um, asked for 277% of what
detailed routing fills with ease, 3% of the die asked for more than 100%, and 730 gcell edges
lacked tracks. The lines of the router's log are kept in ``tools/log_excerpts.rst``.

The tightest area lies at the west edge of Ka3, where the 200 um strip between the filter macros
and the record column carried the densest cells of the die, joining the Ka and X channels to
the filter. The core has room to spare (the cells fill about a quarter of the area left beside
the macros), so the target density was lowered until the trial route passed, at both ends of the
range of the parameter. The same netlists were placed each time.

=========== ======= ============ =================== ================= ==================
Correlators Density Routable     Tightest area       core_clk WNS (ns) core_clk TNS (ns)
=========== ======= ============ =================== ================= ==================
77          0.60    no           277%                +0.023            0.000
77          0.50    yes          118%                -0.193            -0.649
77          0.45    yes          117%                +0.074            0.000
42          0.50    yes          117%                -0.125            -0.134
42          0.45    yes          120%                +0.369            0.000
=========== ======= ============ =================== ================= ==================

The flow now places at 45% (``place_density`` in ``flow/settings.tcl``). The slack moves by a few
tenths of a nanosecond from one placement to the next, so these figures say nothing more about
density than that 45% costs no timing. The runs were made on the RTL as it stood before its
freeze, and no route was made beyond the trial.
