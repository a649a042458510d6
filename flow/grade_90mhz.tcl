# functional clocks of the 90 MHz grade
set func_sdc $repository/constraints/cittern_nav_90mhz_func.sdc

# In the grade's first layout two taps made smaller drove their leaves at 0.512 ns and 0.516 ns at
# ss, and sign-off read 0.550 ns on one of them against the 0.5 ns limit. Every resized tap and
# leaf therefore keeps its own output within 0.4 ns. The tree's 0.22 ns for this, tried first,
# kept so many taps large that the skew rose from 0.390 ns to 0.572 ns.
set core_match_own_slew 0.4

# With the leaves held to 0.22 ns at ss, one made smaller clocked its twelve registers at 154 ps
# and 160 ps at tt in sign-off, against 150 ps, so the grade holds the leaves to 0.20 ns.
set core_match_slew 0.20
