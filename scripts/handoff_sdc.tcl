source [file join [file dirname [info script]] .. flow common.tcl]

# The constraints of a mode, with the port budgets pinned to the register whose clock arrival the
# sign-off command's SDC procedures take as the mean on this layout, so that the copy works
# without them.
set mode $::env(MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set ::timing_view 1
set ::clock_tree_built 1
read_corner_views
read_db $::env(LAYOUT_DATABASE)
read_sdc $sdc
read_corner_parasitics $::env(HANDOFF)/$design

set file [open $sdc]
set text [read $file]
close $file
set procedures {source /opt/signoff/sdc.tcl}
if {[string first $procedures $text] < 0} {
    error "$sdc does not source the sign-off procedures"
}
set text [string map [list "$procedures\n" ""] $text]
foreach clock [lsort -unique [regexp -all -inline -- {\[at_mean_arrival \w+\]} $text]] {
    regexp {at_mean_arrival (\w+)} $clock -> name
    set budget [at_mean_arrival $name]
    if {[lsearch -exact $budget -reference_pin] < 0} {
        error "no mean arrival of $name on the routed layout"
    }
    set pin [get_full_name [lindex $budget end]]
    set text [string map [list $clock "\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"] $text]
}
if {[string match *at_mean_arrival* $text] || [string match */opt/signoff* $text]} {
    error "$sdc still needs the sign-off procedures"
}
set file [open $::env(HANDOFF)/${design}_$mode.sdc w]
puts -nonewline $file $text
close $file
