# The board drives and loads the pins. A timing view of the block leaves both to its user, so they
# are not set while it is written.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
    set_load 0.010 [all_outputs]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# The macros give their address pins a 0.04 ns slew limit that no cell meets, and the layout reads
# a copy of their views without it. Every net is held to the macros' own default of 0.5 ns instead.
set_max_transition 0.5 [current_design]
