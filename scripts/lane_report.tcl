source [file join [file dirname [info script]] .. flow common.tcl]

# One corner in each session, read as the top level reads the views: the SPEF that the hand-off
# carries and the functional constraints as the flow reads them, derates included.
set corner $::env(CORNER)
set lib [dict get [list slow $slow_lib fast $fast_lib] $corner]
set ::clock_tree_built 1
read_liberty $lib
foreach macro_lib $macro_libs {
    read_liberty $macro_lib
}
read_db $::env(LAYOUT_DATABASE)
read_sdc $func_sdc
time_as_signoff
read_spef $::env(HANDOFF)/${design}_$corner.spef

set report $::env(HANDOFF)/lane_$corner.rpt
file delete -force $report
set file [open $report.part w]
regexp {__(\w+)\.lib$} $lib -> view
puts $file "corner $corner $view"

# latest arrival, of either transition, of what a rising edge of the clock starts
proc late_arrival {pin clock} {
    sta::with_output_to_variable text { report_arrival -digits 4 $pin }
    foreach line [split [string trim $text] \n] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)\$" [string trim $line] -> rise_early rise_late fall_early fall_late]} {
            set late {}
            foreach time [list $rise_late $fall_late] {
                if {[string is double -strict $time]} {
                    lappend late $time
                } elseif {$time ne "---"} {
                    error "unexpected arrival line at [get_full_name $pin]: $line"
                }
            }
            if {[llength $late] == 0} {
                error "unexpected arrival line at [get_full_name $pin]: $line"
            }
            return [tcl::mathfunc::max {*}$late]
        }
    }
    error "no arrival from the rising edge of $clock at [get_full_name $pin]"
}

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "[get_full_name $inst] has no clock pin"
}

# capture flops
foreach lane {ka x} {
    set ports [get_ports -quiet ${lane}_lane_data*]
    if {[llength $ports] == 0} {
        error "no $lane lane data pins"
    }
    foreach half $lane_capture_flops {
        set pins [lsort -dictionary [lmap pin [get_pins -quiet u_${lane}_capture.${half}*/D] { get_full_name $pin }]]
        if {[llength $pins] != [llength $ports]} {
            error "[llength $pins] flops u_${lane}_capture.${half}* for [llength $ports] $lane lane pins"
        }
        foreach pin $pins {
            set setup [lindex [find_timing_paths -path_delay max -from $ports -to [get_pins $pin]] 0]
            set hold [lindex [find_timing_paths -path_delay min -from $ports -to [get_pins $pin]] 0]
            if {$setup eq "" || $hold eq ""} {
                error "no path from the $lane lane pins to $pin"
            }
            set points [get_property $setup points]
            set start [get_property [lindex $points 0] pin]
            if {![get_property $start is_port]} {
                error "the setup path to $pin starts at [get_full_name $start], not at a lane pin"
            }
            set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set clock [expr {[$setup target_clk_delay] * 1e9}]
            puts $file [format "flop %s %s %s %s d %.4f L %.4f setup %.4f hold %.4f" $lane $half [file dirname $pin] \
                [get_full_name $start] $data $clock [get_property $setup slack] [get_property $hold slack]]
        }
    }
}

# Gray pointer buses
foreach fifo {u_ka_fifo u_x_fifo} lane_clock {ka_lane_clk x_lane_clk} {
    foreach {side launch_clock capture_clock} [list write $lane_clock core_clk read core_clk $lane_clock] {
        set bus $fifo.${side}_gray
        set launch_cells [get_cells -quiet $bus*]
        set ends [lsort -dictionary [lmap pin [get_pins -quiet $fifo.u_${side}_gray_sync.first_stage*/D] { get_full_name $pin }]]
        if {[llength $ends] == 0 || [llength $ends] != [llength $launch_cells]} {
            error "$bus has [llength $launch_cells] bits and [llength $ends] first synchronizer stages"
        }
        set bit 0
        foreach end $ends {
            set path [lindex [find_timing_paths -path_delay max -from $launch_cells -to [get_pins $end]] 0]
            if {$path eq "" || ![$path is_path_delay]} {
                error "no delay bound from $bus to $end"
            }
            set launch [get_property [get_property $path startpoint] instance]
            set capture [get_property [get_pins $end] instance]

            set launch_latency [late_arrival [clock_pin $launch] $launch_clock]
            set delay [expr {[late_arrival [get_pins $end] $launch_clock] - $launch_latency}]
            set capture_latency [late_arrival [clock_pin $capture] $capture_clock]
            puts $file [format "gray %s %d %s %s launch_latency %.4f delay %.4f capture_latency %.4f slack %.4f" $bus $bit \
                [get_full_name $launch] [get_full_name $capture] $launch_latency $delay $capture_latency [get_property $path slack]]
            incr bit
        }
    }
}

puts $file "end"
close $file
file rename -force $report.part $report
