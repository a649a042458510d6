source [file join [file dirname [info script]] settings.tcl]

# The hand-off parasitics are extracted from the routed DEF as sign-off extracts it, so that the
# SPEF and the timing views give sign-off's slack. The router's own extraction, which the layout
# stages keep, reads about 0.3 fF more on every pin of a net.
set corner $::env(CORNER)
set rules [dict get [list slow $slow_rules fast $fast_rules] $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
file mkdir $::env(HANDOFF)
write_spef $::env(HANDOFF)/${design}_$corner.spef
