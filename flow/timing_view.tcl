source [file join [file dirname [info script]] common.tcl]

# one corner in each session, so that the fast view gets only fast delays
set corner $::env(CORNER)
set lib [dict get [list slow $slow_lib fast $fast_lib] $corner]
set rules [dict get [list slow $slow_rules fast $fast_rules] $corner]
set ::timing_view 1
set ::clock_tree_built 1
read_liberty $lib
foreach macro_lib $macro_libs {
    read_liberty $macro_lib
}
read_db $build/final/8_final.odb
read_sdc $func_sdc
file mkdir $build/handoff

# The timer sees the extracted wires only once the SPEF is read back, so the model is written after
# that, from the same parasitics that the hand-off carries.
extract_parasitics -ext_model_file $rules
write_spef $build/handoff/${design}_$corner.spef
read_spef $build/handoff/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $build/handoff/${design}_$corner.lib
