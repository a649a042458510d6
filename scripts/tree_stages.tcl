source [file join [file dirname [info script]] .. flow common.tcl]

# The stage tables of the clock tree stage, from placement estimates, to judge a tree before it is
# routed. The lengths of the nets read zero here.
open_tree_stage $build/cts/4_shift.odb
estimate_parasitics -placement
set reports $build/cts
file delete -force $reports/clock_stages.rpt

set corners {slow fast}
regexp {__(\w+)\.lib$} $slow_lib -> slow_view
regexp {__(\w+)\.lib$} $fast_lib -> fast_view
set corner_lines [list "corner slow $slow_view" "corner fast $fast_view" "estimates placement"]

source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] clock_stages.tcl]
