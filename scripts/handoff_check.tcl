source [file join [file dirname [info script]] .. flow common.tcl]

# A few port arcs of one mode at one corner, timed from one of three sources: the routed database
# with the project's constraints, the hand-off netlist with the hand-off constraints, or the timing
# view alone as the top level reads it. The first two take the hand-off SPEF. Every source leaves
# the board's drivers and loads out, as the timing view does.
set corner $::env(CORNER)
set source $::env(SOURCE)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set lib [dict get [list slow $slow_lib fast $fast_lib] $corner]
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set view [dict get [list func ${design}_$corner shift ${design}_shift_$corner] $mode]
set handoff $::env(HANDOFF)
set ::timing_view 1
set ::clock_tree_built 1
set file [open $handoff/check/${source}_${mode}_$corner.rpt w]
puts $file "corner $corner $mode $source"

# ports of each mode and their clocks
set inputs [dict get {
    func {ka_lane_data[0] ka_lane_clk rec_ready core_clk reg_wdata[0] core_clk}
    shift {scan_in[0] scan_clk scan_in[8] scan_clk}
} $mode]
set outputs [dict get {
    func {rec_data[0] core_clk rec_valid core_clk reg_rdata[0] core_clk reg_ack core_clk}
    shift {scan_out[0] scan_clk scan_out[9] scan_clk rec_valid scan_clk}
} $mode]

if {$source eq "view"} {
    read_liberty $handoff/$view.lib

    # a top level that holds the block alone, with the ports of the netlist
    set netlist [open $handoff/$design.v]
    set ports {}
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend ports $name
            lappend declarations [string trim $line]
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $netlist
    set wrapper [open $handoff/check/view_top.v w]
    puts $wrapper "module view_top ([join $ports {, }]);"
    foreach declaration $declarations {
        puts $wrapper "  $declaration"
    }
    puts $wrapper "  $design block ([join [lmap port $ports { string cat ".$port" "($port)" }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $handoff/check/view_top.v
    link_design view_top

    # The clocks as the constraints of the mode define them, without uncertainty. The view holds
    # the insertion of each tree, which counts only with propagated clocks.
    if {$mode eq "func"} {
        set text [read [set constraints [open $func_sdc]]]
        close $constraints
        foreach clock {core_clk ka_lane_clk} {
            if {![regexp "create_clock -name $clock -period (\\S+)" $text -> period($clock)]} {
                error "no period of $clock in $func_sdc"
            }
        }
        create_clock -name core_clk -period $period(core_clk) [get_ports core_clk]
        create_clock -name ka_lane_clk -period $period(ka_lane_clk) [get_ports ka_lane_clk]
        set_input_delay 0 -clock ka_lane_clk -clock_fall -add_delay [get_ports {ka_lane_data[0]}]
    } else {
        create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    }
    set_propagated_clock [all_clocks]
    foreach {port clock} $inputs {
        set_input_delay 0 -clock $clock -add_delay [get_ports $port]
    }
    foreach {port clock} $outputs {
        set_output_delay 0 -clock $clock -add_delay [get_ports $port]
    }
} else {
    read_liberty $lib
    foreach macro_lib $macro_libs {
        read_liberty $macro_lib
    }
    if {$source eq "database"} {
        read_db $::env(LAYOUT_DATABASE)
        read_sdc $sdc
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_verilog $handoff/$design.v
        link_design $design
        read_sdc $handoff/${design}_$mode.sdc
    }
    time_as_signoff
    read_spef $handoff/${design}_$corner.spef

    # cells of each netlist, by kind
    set counts [dict create instances 0 taps 0 fill 0]
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts instances
        set master [[$inst getMaster] getName]
        if {$master eq $tap_master} {
            dict incr counts taps
        } elseif {$master in $filler_cells} {
            dict incr counts fill
        }
    }
    dict for {kind count} $counts {
        puts $file "$kind $count"
    }

    # Every net of the netlist must have its parasitics.
    sta::with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "unexpected parasitic annotation report: $text"
    }
    puts $file "unannotated $unannotated"
}

# An input check counts from the clock edge at the pin: setup is how long before it the data must
# arrive, hold how long after it the data must stay. The data delay is taken from the path's own
# points, because their arrivals leave out the cycle by which the timer moves the launch edge when
# a falling edge captures data launched on the rising edge.
foreach {port clock} $inputs {
    foreach {check side} {setup max hold min} {
        set worst [dict create]
        foreach path [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
            set edge [dict get {^ rising v falling} [[$path target_clk_edge] transition]]
            set points [get_property $path points]
            set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            set edge_time [expr {[$path target_clk_time] * 1e9}]
            set required [expr {[$path required] * 1e9}]
            if {$check eq "setup"} {
                set value [expr {$edge_time - $required + $delay}]
            } else {
                set value [expr {$required - $edge_time - $delay}]
            }
            if {![dict exists $worst $edge] || $value > [dict get $worst $edge]} {
                dict set worst $edge $value
            }
        }
        if {[dict size $worst] == 0} {
            error "no $check check of $port"
        }
        dict for {edge value} $worst {
            puts $file [format "arc %s %s %s_%s %.4f" $port $clock $check $edge $value]
        }
    }
}

# An output arc runs from the launching edge of its clock at the pin to the port. The view gives
# these arcs at nominal delay and leaves the derates to the top level, so they are taken without
# them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach {port clock} $outputs {
    foreach {name side} {late max early min} {
        set found 0
        foreach {edge from} {rising -rise_from falling -fall_from} {
            set path [lindex [find_timing_paths $from [get_clocks $clock] -to [get_ports $port] -path_delay $side] 0]
            if {$path ne ""} {
                puts $file [format "arc %s %s %s_edge_%s %.4f" $port $clock $edge $name [get_property $path arrival]]
                incr found
            }
        }
        if {!$found} {
            error "no $name path from $clock to $port"
        }
    }
}
puts $file "end"
close $file
