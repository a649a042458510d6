source [file join [file dirname [info script]] common.tcl]

# one corner in each session, so that the fast view gets only fast delays
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set lib [dict get [list slow $slow_lib fast $fast_lib] $corner]
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set ::timing_view 1
set ::clock_tree_built 1
read_liberty $lib
foreach macro_lib $macro_libs {
    read_liberty $macro_lib
}
read_db $::env(LAYOUT_DATABASE)
read_sdc $sdc
time_as_signoff
file mkdir $::env(HANDOFF)

# The timer sees the extracted wires only once the SPEF is read, so the model is written after
# that, from the same parasitics that the hand-off carries. Both modes read the SPEF of the corner,
# which must be newer than the routed database.
set spef $::env(HANDOFF)/${design}_$corner.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(LAYOUT_DATABASE)]} {
    error "no hand-off SPEF of the routed database at $spef"
}
read_spef $spef

set name [dict get [list func ${design}_$corner shift ${design}_shift_$corner] $mode]
write_timing_model -library_name $name $::env(HANDOFF)/$name.lib
