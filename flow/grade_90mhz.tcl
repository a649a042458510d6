# functional clocks of the 90 MHz grade
set func_sdc $repository/constraints/cittern_nav_90mhz_func.sdc
