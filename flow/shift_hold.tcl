source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_corner_views
read_db $build/cts/4_cts.odb
read_sdc $shift_sdc
set_layout_rules
estimate_by_rules $slow_rules
estimate_parasitics -placement
set block [ord::get_db_block]

# In shift mode the scan clock reaches the lane registers through their short trees, well ahead of
# the core registers behind the core tree. Delay cells on the scan input of each lane mux bring
# the lane registers' mean arrival to the core registers', so that the shift paths between lane
# and core flops keep their hold. The count follows from the built trees at ss: one cell is
# placed and measured, and the rest are added to the nearest count. The functional clocks do
# not pass these cells.
proc mean_scan_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        sta::with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
        if {![regexp {\(scan_clk \^\) r \S+:(\S+)} $text -> late] || ![string is double -strict $late]} {
            error "no rising scan clock arrival at [get_full_name $pin]: $text"
        }
        set sum [expr {$sum + $late}]
    }
    expr {$sum / [llength $pins]}
}

proc add_scan_delay {lane index} {
    global scan_lane_delay_cell
    set load [get_pins u_${lane}_lane_clock_mux.u_mux/A1]
    set net [get_full_name [get_nets -of_objects $load]]
    set_dont_touch [insert_buffer -buffer_cell $scan_lane_delay_cell -net $net -load_pins $load \
        -buffer_name ${lane}_scan_clock_delay_$index -net_name ${lane}_scan_clock_delayed_$index]
}

# flop clock pins below a clock mux, through the tree's buffers, inverters and gates
proc flops_below {mux} {
    set pins {}
    set nets [list [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {![$inst isBlock]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

set core_sinks [flops_below $core_clock_mux]
foreach lane {ka x} {
    set lane_sinks($lane) [flops_below u_${lane}_lane_clock_mux.u_mux]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set core_mean [mean_scan_arrival $core_sinks]
set file [open $build/cts/scan_lane_delay.rpt w]
puts $file [format "core registers: mean scan clock arrival %.3f ns at ss" $core_mean]
foreach lane {ka x} {
    set before [mean_scan_arrival $lane_sinks($lane)]
    add_scan_delay $lane 0
    set after [mean_scan_arrival $lane_sinks($lane)]
    set cell_delay [expr {$after - $before}]
    set count [expr {max(1, round(($core_mean - $before) / $cell_delay))}]
    for {set index 1} {$index < $count} {incr index} {
        add_scan_delay $lane $index
    }
    set_dont_touch [get_nets ${lane}_scan_clock_delayed_*]
    puts $file [format "%s lane: mean %.3f ns without delay cells, %.3f ns a cell, %d cells, mean %.3f ns" \
        $lane $before $cell_delay $count [mean_scan_arrival $lane_sinks($lane)]]
}
close $file
read_sdc $shift_sdc
join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# The scan clock reaches the registers through the functional trees, so the scan inputs and the
# shift paths between the chains' flops need hold repair of their own.
estimate_parasitics -placement
report_clock_slack $build/cts/shift_built_slack.rpt {slow fast}
repair_timing -hold -hold_margin $hold_margin
join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_connect
check_supplies

estimate_parasitics -placement
check_constraints $build/cts/check_setup_shift.rpt
report_clock_slack $build/cts/shift_slack.rpt {slow fast}

save_stage $build/cts/4_shift.odb
