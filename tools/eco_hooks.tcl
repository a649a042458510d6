# Repairs of a functional ECO on a routed layout: hold only where the margin is missed, with no
# padding of ends that meet it, and no cell moved or placed again, so that the release's cells stay.
proc repair_eco_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

proc repair_eco_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again
}
