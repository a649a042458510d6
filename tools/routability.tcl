source [file join [file dirname [info script]] .. flow common.tcl]

open_stage $build/place/3_detail.odb

# A trial global route of a copy, which changes nothing, gives the congestion of the placement.
set routable [check_routability -report_file $build/place/congestion.rpt]
set file [open $build/place/routability.rpt w]
puts $file "routable $routable"
close $file
