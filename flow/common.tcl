source [file join [file dirname [info script]] settings.tcl]
source [file join $repository tools layout_hooks.tcl]

proc read_timing_views {} {
    global slow_lib macro_libs
    read_liberty $slow_lib
    foreach lib $macro_libs {
        read_liberty $lib
    }
}

# the slow corner and the fast one, the macros by their typical view in both
proc read_corner_views {} {
    global slow_lib fast_lib macro_libs
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner fast $fast_lib
    foreach lib $macro_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
}

proc set_layout_rules {} {
    global platform signal_layers clock_layers dont_use
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use
}

proc open_stage {checkpoint} {
    global func_sdc
    read_db $checkpoint
    read_timing_views
    read_sdc $func_sdc
    set_layout_rules
}

# Stages after the clock tree time both corners with propagated clocks. Estimates follow the
# kit's max extraction rules, which the fast corner then also takes until the design is routed.
proc open_tree_stage {checkpoint} {
    global func_sdc slow_rules
    set ::clock_tree_built 1
    read_corner_views
    read_db $checkpoint
    read_sdc $func_sdc
    set_layout_rules
    estimate_by_rules $slow_rules
}

# Both modes hold the test controls constant, so the timer sees no slew on their nets and every
# repair leaves them alone. They are freed for one repair of slew and load and then held at their
# functional value again.
proc repair_test_controls {} {
    global test_controls
    unset_case_analysis [get_ports $test_controls]
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
    set_case_analysis 0 [get_ports $test_controls]
}

# The lane regions are fences, so a buffer that a repair adds in front of lane registers is kept
# outside and lines up along the fence edge, with its wires back across the crowded corner. Each
# buffer or inverter within lane_region_reach of a region whose loads all lie in that region joins
# it before legalization, repeated so that a chain of them moves in together. Buffers farther out
# are repeaters of long nets from elsewhere and stay where they are.
proc join_lane_regions {} {
    global lane_region_reach
    set reach [dbu $lane_region_reach]
    set joined 1
    while {$joined} {
        set joined 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isDoNotTouch] || [$inst isFixed]
                || ![regexp {__(buf|inv)_} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set groups {}
            foreach term [$net getITerms] {
                if {[$term getInst] ne $inst} {
                    lappend groups [[$term getInst] getGroup]
                }
            }
            set group [lsort -unique $groups]
            if {[llength $group] != 1 || $group eq "NULL"} {
                continue
            }
            set box [lindex [[$group getRegion] getBoundaries] 0]
            set cell [$inst getBBox]
            set dx [expr {max([$box xMin] - [$cell xMax], [$cell xMin] - [$box xMax], 0)}]
            set dy [expr {max([$box yMin] - [$cell yMax], [$cell yMin] - [$box yMax], 0)}]
            if {$dx + $dy <= $reach} {
                $group addInst $inst
                incr joined
            }
        }
    }
}

# Extraction drops the router's patches from the database in memory, so it comes after the
# checkpoint is saved, and a later stage reads the parasitics from these files.
proc extract_corners {stem} {
    global slow_rules fast_rules
    foreach {corner rules} [list slow $slow_rules fast $fast_rules] {
        extract_parasitics -ext_model_file $rules
        write_spef ${stem}_$corner.spef
    }
    read_corner_parasitics $stem
}

proc read_corner_parasitics {stem} {
    foreach corner {slow fast} {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# The router's antenna check on the routed design decides each round of diodes and bridges, and
# the stage stops if nets are still over after the last round.
proc repair_routed_antennas {report drc_stem} {
    global diode_cell antenna_margin antenna_rounds signal_layers route_time_limit
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    route_in_detail ${drc_stem}_0.rpt $signal_layers $route_time_limit
    for {set round 1} {[set over [check_antennas -report_file $report]] > 0} {incr round} {
        if {$round > $antenna_rounds} {
            error "$over nets are over the antenna ratio after $antenna_rounds rounds, see $report"
        }
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        route_in_detail ${drc_stem}_$round.rpt $signal_layers $route_time_limit
    }
}

# pins over the slew, load and fanout limits at ss, the test controls among them
proc report_limit_violators {report} {
    global test_controls
    unset_case_analysis [get_ports $test_controls]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow -digits 3 > $report
    set_case_analysis 0 [get_ports $test_controls]
}

proc save_stage {checkpoint} {
    file mkdir [file dirname $checkpoint]
    write_db $checkpoint
}

proc microns {dbu} {
    expr {$dbu / 1000.0}
}

proc dbu {microns} {
    expr {round($microns * 1000)}
}

# bottom edges of the record column from south to north, in database units
proc record_column {bottom gap} {
    global big_sram
    set height [[[ord::get_db] findMaster $big_sram] getHeight]
    set channel [data_channel]
    set edges {}
    set y $bottom
    foreach space [list $channel $gap $channel $gap $channel {}] {
        lappend edges $y
        if {$space ne ""} {
            set y [expr {$y + $height + $space}]
        }
    }
    return $edges
}

# every space between two macros keeps their top edges on the sram grid
proc data_channel {} {
    global big_sram sram_grid data_channel_least
    set height [[[ord::get_db] findMaster $big_sram] getHeight]
    set step [dbu $sram_grid]
    expr {int(ceil(double($height + [dbu $data_channel_least]) / $step)) * $step - $height}
}

proc lowest_bottom {least} {
    global big_sram sram_grid sram_top_offset
    set height [[[ord::get_db] findMaster $big_sram] getHeight]
    set step [dbu $sram_grid]
    set offset [dbu $sram_top_offset]
    expr {int(ceil(double($least + $height - $offset) / $step)) * $step + $offset - $height}
}

# Every endpoint is constrained and every port has its delay, else the stage fails.
proc check_constraints {report} {
    sta::with_output_to_variable text { check_setup -verbose }
    set text [string trim [drop_tied_clock_pins $text]]
    set file [open $report w]
    puts $file $text
    close $file
    if {$text ne ""} {
        error "check_setup found unconstrained paths or ports, see $report"
    }
}

# A register clock pin driven by a tie cell has no clock by design, as the unused port 1 clocks of the
# macros have from release 2.1 on. Such pins leave the unclocked list, and a list left empty goes
# with its heading.
proc tied_pin {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    expr {[llength $driver] == 1 && [string match *__conb_* [get_property [get_cells -of_objects $driver] ref_name]]}
}

# register clock pins of a clock, less those held by a tie cell
proc clock_sinks {clock} {
    lmap pin [all_registers -clock $clock -clock_pins] {
        if {[tied_pin $pin]} {
            continue
        }
        set pin
    }
}

proc drop_tied_clock_pins {text} {
    set kept {}
    set pins {}
    set heading ""
    foreach line [concat [split $text "\n"] [list ""]] {
        if {$heading ne "" && [string match "  *" $line]} {
            set pin [get_pins -quiet [string trim $line]]
            if {[llength $pin] == 1 && [tied_pin $pin]} {
                continue
            }
            lappend pins $line
            continue
        }
        if {$heading ne ""} {
            if {[llength $pins]} {
                lappend kept "Warning: There are [llength $pins] unclocked register/latch pins." {*}$pins
            }
            set heading ""
        }
        if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
            set heading $line
            set pins {}
            continue
        }
        lappend kept $line
    }
    join $kept "\n"
}

# every supply pin on its net
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
            }
        }
    }
}

# worst slack and total negative slack of each clock, setup and hold, at each corner asked for
proc report_clock_slack {report {corners {""}}} {
    set file [open $report w]
    foreach corner $corners {
        set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
        foreach clock [all_clocks] {
            set name [string trim "$corner [get_name $clock]"]
            foreach side {max min} {
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                set worst ""
                set total 0.0
                set count 0
                foreach path [find_timing_paths {*}$scope -path_delay $side -path_group [get_name $clock] -group_path_count 1000000 -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr count
                    }
                }
                if {$worst eq ""} {
                    puts $file [format "%s %s none" $name $check]
                } else {
                    puts $file [format "%s %s wns %.3f tns %.3f failing %d" $name $check $worst $total $count]
                }
            }
        }
    }
    close $file
}

# insertion and skew of every clock at each corner, one report each
proc report_clock_trees {stem} {
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 3 > ${stem}_latency_$corner.rpt
        report_clock_skew -corner $corner -digits 3 > ${stem}_skew_$corner.rpt
    }
}

# Each lane capture flop gets the delay of its data from the pin (d), the insertion of its clock (L)
# and the remaining setup and hold slack, and each lane the spread of d - L over its flops.
proc report_lane_capture {report} {
    global lane_capture_flops
    set file [open $report w]
    foreach corner {slow fast} {
        foreach lane {ka x} {
            set least ""
            set most ""
            foreach half $lane_capture_flops {
                foreach pin [lsort [lmap term [get_pins u_${lane}_capture.${half}*/D] { get_full_name $term }]] {
                    set setup [lindex [find_timing_paths -corner $corner -path_delay max -to [get_pins $pin] -from [get_ports ${lane}_lane_data*]] 0]
                    set hold [lindex [find_timing_paths -corner $corner -path_delay min -to [get_pins $pin] -from [get_ports ${lane}_lane_data*]] 0]
                    set points [get_property $setup points]
                    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                    set clock [expr {[$setup target_clk_delay] * 1e9}]
                    set offset [expr {$data - $clock}]
                    if {$least eq "" || $offset < $least} {
                        set least $offset
                    }
                    if {$most eq "" || $offset > $most} {
                        set most $offset
                    }
                    puts $file [format "%s %s %s d %.3f L %.3f d-L %.3f setup %.3f hold %.3f" $corner $lane $pin \
                        $data $clock $offset [get_property $setup slack] [get_property $hold slack]]
                }
            }
            puts $file [format "%s %s spread %.3f" $corner $lane [expr {$most - $least}]]
        }
    }
    close $file
}

# Every path between two functional clocks must be held by a bound of its own.
proc check_crossings {report} {
    set file [open $report w]
    set unbounded 0
    foreach from [all_clocks] {
        foreach to [all_clocks] {
            if {$from eq $to} {
                continue
            }
            set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 10]
            set bounded 0
            foreach path $paths {
                if {[$path is_path_delay]} {
                    incr bounded
                } else {
                    puts $file "unbounded [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
                    incr unbounded
                }
            }
            puts $file [format "%s -> %s: %d bounded paths" [get_name $from] [get_name $to] $bounded]
        }
    }
    close $file
    if {$unbounded} {
        error "$unbounded paths between clocks have no bound, see $report"
    }
}

# scan flops by clock domain and edge, as the timer sees them in functional mode
proc clock_domains {} {
    set domain_of [dict create]
    foreach {clock domain} {core_clk core ka_lane_clk ka x_lane_clk x} {
        foreach edge {fall rise} {
            foreach cell [all_registers -cells -${edge}_clock [get_clocks $clock]] {
                set inst [sta::sta_to_db_inst $cell]
                if {[$inst findITerm SCD] eq "NULL"} {
                    continue
                }
                if {[dict exists $domain_of $inst]} {
                    error "[$inst getName] is clocked from two domains"
                }
                dict set domain_of $inst [list $domain $edge]
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of $inst]} {
            error "scan flop [$inst getName] has no functional clock"
        }
    }
    return $domain_of
}

# the cell that drives a net, looked for behind buffers and inverters
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set inst [$term getInst]
            if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
                return [driver_of [[$inst findITerm A] getNet]]
            }
            return $inst
        }
    }
    foreach port [$net getBTerms] {
        return $port
    }
    return ""
}

# the pins that a net feeds, looked for behind buffers and inverters
proc readers_of {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend found {*}[readers_of [[$inst findITerm X] getNet]]
        } else {
            lappend found $term
        }
    }
    return $found
}

# A flop whose data come from another domain, an asynchronous port or a constant is the first
# stage of a synchronizer.
proc first_stage {inst domain_of} {
    global asynchronous_inputs
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return 0
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
        return [expr {[$driver getName] in $asynchronous_inputs}]
    }
    if {[string match *conb* [[$driver getMaster] getName]]} {
        return 1
    }
    if {[dict exists $domain_of $driver]} {
        return [expr {[lindex [dict get $domain_of $driver] 0] ne [lindex [dict get $domain_of $inst] 0]}]
    }
    return 0
}

# the one flop of the same domain that a first stage feeds, or nothing
proc second_stage {inst domain_of} {
    set found {}
    foreach term [readers_of [[$inst findITerm Q] getNet]] {
        set reader [$term getInst]
        if {$reader eq $inst && [[$term getMTerm] getName] eq "SCD"} {
            continue
        }
        if {[[$term getMTerm] getName] ne "D" || ![dict exists $domain_of $reader]} {
            return ""
        }
        lappend found $reader
    }
    if {[llength $found] == 1 && [dict get $domain_of [lindex $found 0]] eq [dict get $domain_of $inst]} {
        return [lindex $found 0]
    }
    return ""
}

# Delay matching of the core clock tree by cell size, on the parasitics at hand. The clock is
# propagated at nominal delays of the slow corner. Every tap and leaf starts from its largest
# size, and one whose sinks see the clock earlier than the latest by more than the tolerance is
# made one size smaller at a time, as long as its sinks stay no later than the latest and the
# slew at them within the tree's limit. Leaves are matched first against the latest leaf of their
# own tap, then taps against the latest leaf of all, and last each leaf against that too.
proc clock_cell_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *clkinv* $master]} {
        return Y
    }
    if {[string match *sdlclkp* $master]} {
        return GCLK
    }
    return X
}

proc leaf_arrival {leaf} {
    set inst [[ord::get_db_block] findInst $leaf]
    set pin [get_pins $leaf/[clock_cell_output $inst]]
    sta::with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r \S+:(\S+)} $text -> late] || ![string is double -strict $late]} {
        error "no rising core clock arrival at [get_full_name $pin]: $text"
    }
    list $late [get_property $pin slew_max_rise]
}

proc latest_of {leaves} {
    set latest 0.0
    set slew 0.0
    foreach leaf $leaves {
        lassign [leaf_arrival $leaf] arrival leaf_slew
        set latest [expr {max($latest, $arrival)}]
        set slew [expr {max($slew, $leaf_slew)}]
    }
    list $latest $slew
}

proc match_delays {leaves_of sizes target} {
    global core_match_tolerance core_match_guard core_match_slew core_match_own_slew
    set block [ord::get_db_block]
    set resized 0
    dict for {cell leaves} $leaves_of {
        if {[lindex [latest_of $leaves] 0] > $target - $core_match_tolerance} {
            continue
        }
        set inst [$block findInst $cell]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        while {$index >= 0 && $index < [llength $sizes] - 1} {
            set before [$inst getMaster]
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
            lassign [latest_of $leaves] latest slew
            set own 0.0
            if {$core_match_own_slew > 0.0} {
                set own [get_property [get_pins $cell/[clock_cell_output $inst]] slew_max_rise]
            }
            if {$latest > $target - $core_match_guard || $slew > $core_match_slew || $own > $core_match_own_slew} {
                $inst swapMaster $before
                break
            }
            incr index
            incr resized
            if {$latest > $target - $core_match_tolerance} {
                break
            }
        }
    }
    return $resized
}

proc match_core_clock_tree {} {
    global core_tap_sizes core_leaf_sizes core_gate_sizes
    set block [ord::get_db_block]
    set database [ord::get_db]
    set_propagated_clock [all_clocks]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0

    # taps and their leaves, each at its largest size
    set tap_sets [dict create]
    foreach inst [$block getInsts] {
        if {![string match core_clock_tap_* [$inst getName]]} {
            continue
        }
        unset_dont_touch [get_cells [$inst getName]]
        $inst swapMaster [$database findMaster [lindex $core_tap_sizes 0]]
        set leaves {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            set leaf [$iterm getInst]
            if {[$iterm isOutputSignal] || [string match *diode* [[$leaf getMaster] getName]]} {
                continue
            }
            unset_dont_touch [get_cells [$leaf getName]]
            set sizes [expr {[string match *sdlclkp* [[$leaf getMaster] getName]] ? $core_gate_sizes : $core_leaf_sizes}]
            $leaf swapMaster [$database findMaster [lindex $sizes 0]]
            lappend leaves [$leaf getName]
        }
        dict set tap_sets [$inst getName] $leaves
    }

    set target 0.0
    set resized 0
    set free_sets [dict create]
    set gated_sets [dict create]
    dict for {tap leaves} $tap_sets {
        set tap_target [lindex [latest_of $leaves] 0]
        set target [expr {max($target, $tap_target)}]
        set free [dict create]
        set gated [dict create]
        foreach leaf $leaves {
            if {[string match core_clock_leaf_* $leaf]} {
                dict set free $leaf [list $leaf]
            } else {
                dict set gated $leaf [list $leaf]
            }
        }
        incr resized [match_delays $free $core_leaf_sizes $tap_target]
        incr resized [match_delays $gated $core_gate_sizes $tap_target]
        set free_sets [dict merge $free_sets $free]
        set gated_sets [dict merge $gated_sets $gated]
    }
    incr resized [match_delays $tap_sets $core_tap_sizes $target]
    incr resized [match_delays $free_sets $core_leaf_sizes $target]
    incr resized [match_delays $gated_sets $core_gate_sizes $target]
    puts "core clock leaves and taps: latest leaf at [format %.3f $target] ns, $resized steps to smaller cells"

    dict for {tap leaves} $tap_sets {
        set_dont_touch [get_cells [concat $tap $leaves]]
    }
}

# In shift mode the scan clock reaches the lane registers through their short trees, well ahead of
# the core registers behind the core tree, and the scan ports are timed against the mean arrival
# at the registers on port paths. Delay cells on the scan input of each lane mux bring the lane's
# port registers to the mean of the other port registers at both corners. The count follows from
# the trees as built and the parasitics at hand: the one that keeps the larger of the two
# corners' offsets least, with the delay of a cell measured on the first one. Cells are added or
# taken away at the mux. The functional clocks do not pass them.
proc mean_scan_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [scan_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

proc scan_arrival {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(scan_clk \^\) r \S+:(\S+)} $text -> late] || ![string is double -strict $late]} {
        error "no rising scan clock arrival at [get_full_name $pin] at the $corner corner: $text"
    }
    return $late
}

# delay cells of a lane, from the scan clock to the mux
proc scan_delay_cells {lane} {
    set cells {}
    set iterm [[[ord::get_db_block] findInst u_${lane}_lane_clock_mux.u_mux] findITerm A1]
    while 1 {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne $::scan_lane_delay_cell} {
            return [lreverse $cells]
        }
        lappend cells $driver
        set iterm [$driver findITerm A]
    }
}

# a cell beside the mux, so that each cell drives a short net
proc add_scan_delay {lane} {
    global scan_lane_delay_cell
    set mux [[ord::get_db_block] findInst u_${lane}_lane_clock_mux.u_mux]
    lassign [$mux getLocation] x y
    set load [get_pins u_${lane}_lane_clock_mux.u_mux/A1]
    set net [get_nets -of_objects $load]
    unset_dont_touch $net
    set index [llength [scan_delay_cells $lane]]
    insert_buffer -buffer_cell $scan_lane_delay_cell -load_pins $load -location [list [microns $x] [microns $y]] \
        -buffer_name ${lane}_scan_clock_delay_$index -net_name ${lane}_scan_clock_delayed_$index

    # The cells and the nets between them stay as they are; the scan clock's own net is left to
    # the repairs, which buffer its long way to the muxes.
    foreach cell [scan_delay_cells $lane] {
        set_dont_touch [get_cells [$cell getName]]
        set_dont_touch [get_nets [[[$cell findITerm X] getNet] getName]]
    }
}

# the cell at the mux goes, and the mux takes its input net
proc remove_scan_delay {lane} {
    set cell [lindex [scan_delay_cells $lane] end]
    set source [[$cell findITerm A] getNet]
    set delayed [[$cell findITerm X] getNet]
    set load [[[ord::get_db_block] findInst u_${lane}_lane_clock_mux.u_mux] findITerm A1]
    unset_dont_touch [get_cells [$cell getName]]
    unset_dont_touch [get_nets [$delayed getName]]
    $load disconnect
    $load connect $source
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $delayed
}

# clock pins of the flops below a clock mux, through the tree's buffers, inverters and gates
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
            if {[regexp {__(clkbuf|clkinv|buf|inv|sdlclkp)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {![$inst isBlock]} {
                lappend pins [get_full_name [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
            }
        }
    }
    return $pins
}

proc set_scan_lane_delays {report} {
    set port_flops {}
    foreach pin [concat [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        foreach cell [get_cells -quiet -of_objects $pin] {
            foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
                lappend port_flops [get_full_name $clock_pin]
            }
        }
    }
    set port_flops [lsort -unique $port_flops]

    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set file [open $report w]
    puts $file "port registers: [llength $port_flops], arrivals at nominal delays"
    foreach lane {ka x} {
        set lane_flops [flops_below u_${lane}_lane_clock_mux.u_mux]
        set lane_ports {}
        set other_ports {}
        foreach pin $port_flops {
            if {$pin in $lane_flops} {
                lappend lane_ports $pin
            } else {
                lappend other_ports $pin
            }
        }
        if {[llength $lane_ports] == 0} {
            error "no port register below the $lane lane clock mux"
        }
        if {[llength [scan_delay_cells $lane]] == 0} {
            add_scan_delay $lane
        }
        set cells [scan_delay_cells $lane]
        set first [lindex $cells 0]
        foreach corner {slow fast} {
            set others($corner) [mean_scan_arrival $other_ports $corner]
            set now($corner) [mean_scan_arrival $lane_ports $corner]
            set cell_delay($corner) [expr {[scan_arrival [get_pins [$first getName]/X] $corner] \
                - [scan_arrival [get_pins [$first getName]/A] $corner]}]
        }
        set count 0
        set least ""
        for {set wanted 0} {$wanted <= 8} {incr wanted} {
            set offset 0.0
            foreach corner {slow fast} {
                set arrival [expr {$now($corner) + ($wanted - [llength $cells]) * $cell_delay($corner)}]
                set offset [expr {max($offset, abs($arrival - $others($corner)))}]
            }
            if {$least eq "" || $offset < $least} {
                set least $offset
                set count $wanted
            }
        }
        foreach corner {slow fast} {
            puts $file [format "%s lane %s: %d port registers at %.3f ns with %d cells, the others at %.3f ns, %.3f ns a cell, %d cells wanted, at %.3f ns then" \
                $lane $corner [llength $lane_ports] $now($corner) [llength $cells] $others($corner) $cell_delay($corner) \
                $count [expr {$now($corner) + ($count - [llength $cells]) * $cell_delay($corner)}]]
        }
        while {[llength [scan_delay_cells $lane]] > $count} {
            remove_scan_delay $lane
        }
        while {[llength [scan_delay_cells $lane]] < $count} {
            add_scan_delay $lane
        }
    }
    close $file
}
