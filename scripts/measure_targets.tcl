source [file join [file dirname [info script]] .. flow common.tcl]

open_tree_stage $::env(LAYOUT_DATABASE)
set reports $::env(TARGET_REPORTS)
file mkdir $reports
foreach name {clock_trees.rpt clock_stages.rpt lane_report.rpt gray_bus.rpt outline.rpt summary.txt} {
    file delete -force $reports/$name
}
extract_corners $reports/final

set corners {slow fast}
regexp {__(\w+)\.lib$} $slow_lib -> slow_view
regexp {__(\w+)\.lib$} $fast_lib -> fast_view
set corner_lines [list "corner slow $slow_view" "corner fast $fast_view"]

source [file join [file dirname [info script]] clock_arrivals.tcl]

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "[get_full_name $inst] has no clock pin"
}

# The insertion and skew of a tree are taken at nominal delays. The derates of the constraints are
# margins of the timing checks, and they are set aside here and read again after this section.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set file [open $reports/clock_trees.rpt w]
puts $file "note insertion (latest) is the latest arrival of a clock edge at a register or macro clock pin, counted from that edge at the port"
puts $file "note skew is the latest minus the earliest arrival, at nominal delays without the derates of the constraints"
puts $file "note spread is the latest minus the earliest late arrival, the same figure while no derate applies"
puts $file "note core_clk is given for its rising edge, on which every core register and macro samples, and each lane clock for both edges"
puts $file [join $corner_lines \n]
puts $file ""
set row {%-12s %-6s %-5s %6s %9s %9s %7s %7s  %s  %s}
puts $file [format $row clock corner edge sinks earliest latest skew spread earliest_pin latest_pin]
foreach {clock edges} {core_clk rise ka_lane_clk {rise fall} x_lane_clk {rise fall}} {
    set sinks [clock_sinks $clock]
    if {[llength $sinks] == 0} {
        error "$clock reaches no register"
    }
    foreach corner $corners {
        foreach edge $edges {
            set earliest ""
            set latest ""
            set least_late ""
            foreach pin $sinks {
                lassign [edge_arrival $pin $corner $clock $edge] early late
                if {$earliest eq "" || $early < $earliest} {
                    set earliest $early
                    set earliest_pin [get_full_name $pin]
                }
                if {$latest eq "" || $late > $latest} {
                    set latest $late
                    set latest_pin [get_full_name $pin]
                }
                if {$least_late eq "" || $late < $least_late} {
                    set least_late $late
                }
            }
            puts $file [format $row $clock $corner $edge [llength $sinks] [format %.3f $earliest] [format %.3f $latest] \
                [format %.3f [expr {$latest - $earliest}]] [format %.3f [expr {$latest - $least_late}]] $earliest_pin $latest_pin]
        }
    }
}
close $file
read_sdc $func_sdc
source [file join [file dirname [info script]] clock_stages.tcl]
read_sdc $func_sdc

# lane capture
set file [open $reports/lane_report.rpt w]
puts $file "note d is the delay of the data from the lane pin to the D pin of a capture flop, and L the clock insertion at that flop"
puts $file "note both are taken from the setup check at that corner (late data, early clock), and setup and hold are the slacks of the two checks"
puts $file "note spread is the largest minus the smallest d-L over the 12 capture flops of a lane"
puts $file [join $corner_lines \n]
set row {%-36s %-16s %7s %7s %7s %7s %7s}
foreach lane {ka x} {
    set ports [get_ports -quiet ${lane}_lane_data*]
    if {[llength $ports] == 0} {
        error "no $lane lane data pins"
    }
    set flops {}
    foreach half $lane_capture_flops {
        set found [lsort -dictionary [lmap pin [get_pins -quiet u_${lane}_capture.${half}*/D] { get_full_name $pin }]]
        if {[llength $found] != [llength $ports]} {
            error "[llength $found] flops u_${lane}_capture.${half}* for [llength $ports] $lane lane pins"
        }
        lappend flops {*}$found
    }
    foreach corner $corners {
        puts $file ""
        puts $file "lane $lane corner $corner"
        puts $file [format $row flop pin d L d-L setup hold]
        set offsets {}
        foreach pin $flops {
            set setup [lindex [find_timing_paths -corner $corner -path_delay max -from $ports -to [get_pins $pin]] 0]
            set hold [lindex [find_timing_paths -corner $corner -path_delay min -from $ports -to [get_pins $pin]] 0]
            if {$setup eq "" || $hold eq ""} {
                error "no path from the $lane lane pins to $pin at the $corner corner"
            }
            set points [get_property $setup points]
            set start [get_property [lindex $points 0] pin]
            if {![get_property $start is_port]} {
                error "the setup path to $pin starts at [get_full_name $start], not at a lane pin"
            }
            set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set clock [expr {[$setup target_clk_delay] * 1e9}]
            lappend offsets [expr {$data - $clock}]
            puts $file [format $row [file dirname $pin] [get_full_name $start] [format %.3f $data] [format %.3f $clock] \
                [format %.3f [expr {$data - $clock}]] [format %.3f [get_property $setup slack]] [format %.3f [get_property $hold slack]]]
        }
        set offsets [lsort -real $offsets]
        puts $file [format "spread %s %s %.3f" $lane $corner [expr {[lindex $offsets end] - [lindex $offsets 0]}]]
    }
}
close $file

# Gray pointer buses
set file [open $reports/gray_bus.rpt w]
puts $file "note delay runs from the clock pin of the launch flop to the D pin of the first synchronizer stage, clock latency excluded as the bound of the constraints counts it"
puts $file "note arrival is the launch clock latency plus delay minus the capture clock latency, all late, and skew is the largest minus the smallest arrival over the bits of a bus"
puts $file "note slack is that of the path to the bound, after the setup time of the first stage"
puts $file [join $corner_lines \n]
set row {%3s %14s %7s %15s %7s %7s  %s  %s}
foreach fifo {u_ka_fifo u_x_fifo} lane_clock {ka_lane_clk x_lane_clk} {
    foreach {side launch_clock capture_clock} [list write $lane_clock core_clk read core_clk $lane_clock] {
        set bus $fifo.${side}_gray
        set launch_cells [get_cells -quiet $bus*]
        set ends [lsort -dictionary [lmap pin [get_pins -quiet $fifo.u_${side}_gray_sync.first_stage*/D] { get_full_name $pin }]]
        if {[llength $ends] == 0 || [llength $ends] != [llength $launch_cells]} {
            error "$bus has [llength $launch_cells] bits and [llength $ends] first synchronizer stages"
        }
        set launch_registers [lmap cell [all_registers -rise_clock $launch_clock -cells] { get_full_name $cell }]
        set capture_registers [lmap cell [all_registers -rise_clock $capture_clock -cells] { get_full_name $cell }]
        foreach corner $corners {
            puts $file ""
            puts $file "bus $bus corner $corner launch $launch_clock capture $capture_clock"
            puts $file [format $row bit launch_latency delay capture_latency arrival slack launch_flop capture_flop]
            set delays {}
            set arrivals {}
            set bit 0
            foreach end $ends {
                set path [lindex [find_timing_paths -corner $corner -path_delay max -from $launch_cells -to [get_pins $end]] 0]
                if {$path eq ""} {
                    error "no path from $bus to $end at the $corner corner"
                }
                if {![$path is_path_delay]} {
                    error "the path from $bus to $end is not held by a delay bound"
                }
                set launch [get_property [get_property $path startpoint] instance]
                set capture [get_property [get_pins $end] instance]
                if {[get_full_name $launch] ni $launch_registers || [get_full_name $capture] ni $capture_registers} {
                    error "$bus to $end does not run from the rising edge of $launch_clock to that of $capture_clock"
                }
                set launch_latency [lindex [edge_arrival [clock_pin $launch] $corner $launch_clock rise] 1]
                set capture_latency [lindex [edge_arrival [clock_pin $capture] $corner $capture_clock rise] 1]
                set delay [expr {[lindex [edge_arrival [get_pins $end] $corner $launch_clock rise] 1] - $launch_latency}]
                set arrival [expr {$launch_latency + $delay - $capture_latency}]
                lappend delays $delay
                lappend arrivals $arrival
                puts $file [format $row $bit [format %.3f $launch_latency] [format %.3f $delay] [format %.3f $capture_latency] \
                    [format %.3f $arrival] [format %.3f [get_property $path slack]] [get_full_name $launch] [get_full_name $capture]]
                incr bit
            }
            set arrivals [lsort -real $arrivals]
            puts $file [format "result %s %s delay %.3f skew %.3f" $bus $corner [tcl::mathfunc::max {*}$delays] \
                [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
        }
    }
}
close $file

# outline and starting utilization
set floorplan [dict create]
set report [open $build/floorplan/floorplan.rpt]
foreach line [split [read $report] \n] {
    if {[llength $line] >= 2} {
        dict set floorplan [lindex $line 0] [lrange $line 1 end]
    }
}
close $report
foreach key {die_um core_um cell_area_um2 macro_area_um2 utilization} {
    if {![dict exists $floorplan $key]} {
        error "$build/floorplan/floorplan.rpt has no $key"
    }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
lassign [dict get $floorplan die_um] floorplan_width floorplan_height
lassign [dict get $floorplan core_um] left bottom right top
if {abs($die_width - $floorplan_width) > 0.01 || abs($die_height - $floorplan_height) > 0.01} {
    error "the routed die ($die_width x $die_height um) is not the die of the floorplan report"
}
if {abs($core_width - ($right - $left)) > 0.01 || abs($core_height - ($top - $bottom)) > 0.01} {
    error "the routed core ($core_width x $core_height um) is not the core of the floorplan report"
}

# The synthesized cell area comes from the floorplan report, taken before taps and repair buffers.
# The macros are still those of the netlist, so their area is checked against the routed design.
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set cell_area [dict get $floorplan cell_area_um2]
if {abs($macro_area - [dict get $floorplan macro_area_um2]) > 1.0} {
    error "the routed macros cover $macro_area um2, the floorplan report [dict get $floorplan macro_area_um2] um2"
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {abs($utilization - [dict get $floorplan utilization]) > 0.0005} {
    error "starting utilization $utilization is not the [dict get $floorplan utilization] of the floorplan report"
}

set file [open $reports/outline.rpt w]
puts $file "note the die and core are those of the routed design, and the cell area is that of the synthesized netlist before taps"
puts $file [format "die_width_um %.2f" $die_width]
puts $file [format "die_height_um %.2f" $die_height]
puts $file [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $file [format "die_ratio %.4f" [expr {$die_height / $die_width}]]
puts $file [format "core_width_um %.2f" $core_width]
puts $file [format "core_height_um %.2f" $core_height]
puts $file [format "core_area_um2 %.1f" $core_area]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "macro_area_um2 %.1f" $macro_area]
puts $file [format "starting_utilization %.4f" $utilization]
close $file
