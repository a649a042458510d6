# latest arrival of the rising core clock edge at a pin, and the transition that carries it
proc core_arrival {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    foreach line [split [string trim $text] \n] {
        if {[regexp {^\(core_clk \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> rise_early rise_late fall_early fall_late]} {
            if {$rise_late ne "---"} {
                return [list rise $rise_late]
            }
            if {$fall_late ne "---"} {
                return [list fall $fall_late]
            }
        }
    }
    return ""
}

# The cells from the clock port to a sink, each with its clock input, the slew there, its delay,
# and the net that it drives: fanout, capacitance, routed length and wire delay to the next stage.
# The clock input of a cell is the one that the edge reaches first, which passes by the enable
# of a clock gate and the select of a mux.
proc clock_stages {sink corner} {
    set block [ord::get_db_block]
    set rows {}
    set load [get_pins $sink]
    while 1 {
        set net [get_nets -of_objects $load]
        set driver ""
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        set length 0.0
        set wire [[$block findNet [get_full_name $net]] getWire]
        if {$wire ne "NULL"} {
            set length [microns [$wire getLength]]
        }
        set fanout [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        set capacitance [get_property $net capacitance]
        lassign [core_arrival $load $corner] load_edge load_arrival
        if {$load_arrival eq ""} {
            error "no core clock arrival at [get_full_name $load] at the $corner corner"
        }
        if {$driver eq ""} {
            set port [get_ports -of_objects $net]
            lappend rows [list [get_full_name $port] port - 0.0 0.0 $fanout $capacitance $length $load_arrival]
            break
        }
        set cell [get_cells -of_objects $driver]
        lassign [core_arrival $driver $corner] output_edge output_arrival
        set input ""
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            lassign [core_arrival $pin $corner] edge arrival
            if {$arrival ne "" && ($input eq "" || $arrival < $input_arrival)} {
                set input $pin
                set input_arrival $arrival
                set input_edge $edge
            }
        }
        if {$input eq ""} {
            error "no core clock arrival at the inputs of [get_full_name $cell]"
        }
        lappend rows [list [get_full_name $cell] [get_property $cell ref_name] [file tail [get_full_name $input]] \
            [get_property $input slew_max_$input_edge] [expr {$output_arrival - $input_arrival}] $fanout $capacitance $length \
            [expr {$load_arrival - $output_arrival}]]
        set load $input
    }
    lreverse $rows
}

# earliest and latest core sink at a corner, early and late arrival
proc core_extremes {corner} {
    set earliest ""
    set latest ""
    foreach pin [clock_sinks core_clk] {
        lassign [edge_arrival $pin $corner core_clk rise] early late
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
            set earliest_pin [get_full_name $pin]
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
    }
    list $earliest $earliest_pin $latest $latest_pin
}

set file [open $reports/clock_stages.rpt w]
puts $file "note core_clk rising edge, insertion and skew with the derates of the constraints and at nominal delays"
puts $file "note the stage tables are at the slow corner at nominal delays: slew at the clock input, cell delay, and the driven net's fanout, capacitance, routed length and wire delay"
puts $file [join $corner_lines \n]
puts $file ""
set row {%-8s %-6s %9s %9s %7s  %s  %s}
puts $file [format $row delays corner earliest latest skew earliest_pin latest_pin]
set extremes {}
foreach delays {derated nominal} {
    if {$delays eq "nominal"} {
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
    }
    foreach corner $corners {
        lassign [core_extremes $corner] earliest earliest_pin latest latest_pin
        dict set extremes $delays $corner [list $earliest_pin $latest_pin]
        puts $file [format $row $delays $corner [format %.3f $earliest] [format %.3f $latest] \
            [format %.3f [expr {$latest - $earliest}]] $earliest_pin $latest_pin]
    }
}

set row {%5s  %-44s %-28s %-5s %7s %7s %6s %7s %8s %7s}
foreach corner slow {
    lassign [dict get $extremes nominal $corner] earliest_pin latest_pin
    foreach {name sink} [list latest $latest_pin earliest $earliest_pin] {
        puts $file ""
        puts $file "stages $corner $name $sink"
        puts $file [format $row stage cell master input slew delay fanout load_pf length_um wire]
        set index 0
        set total 0.0
        foreach stage [clock_stages $sink $corner] {
            lassign $stage cell master input slew delay fanout capacitance length wire
            puts $file [format $row $index $cell $master $input [format %.3f $slew] [format %.3f $delay] $fanout \
                [format %.3f $capacitance] [format %.1f $length] [format %.3f $wire]]
            set total [expr {$total + $delay + $wire}]
            incr index
        }
        puts $file "total [format %.3f $total]"
    }
}
close $file
