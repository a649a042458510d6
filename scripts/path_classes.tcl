source [file join [file dirname [info script]] .. flow common.tcl]

# the synthesized netlist with ideal clocks and no wires, a placed database with its wire estimate,
# or a routed one with its clock tree and the parasitics of the slow corner
set source $::env(PATH_SOURCE)
if {[info exists ::env(PATH_SPEF)]} {
    set ::clock_tree_built 1
    open_stage $source
    time_as_signoff
    read_spef $::env(PATH_SPEF)
} elseif {$source eq "synth"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_timing_views
    read_verilog $::env(NETLIST)
    link_design $design
    read_sdc $func_sdc
} else {
    open_stage $source
    estimate_parasitics -placement
}

proc endpoints {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet $pattern/D] {
            lappend pins $pin
        }
    }
    return $pins
}

proc worst {name options} {
    set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "path class $name has no timed path"
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend cells [get_full_name [get_property $pin instance]]
        }
    }
    return [format "%-24s %8.3f %6d  %s -> %s" $name [get_property $end slack] [llength [lsort -unique $cells]] $start $finish]
}

set lines {}
foreach channel {ka x} {
    set unit u_$channel
    set classes [list \
        readback [list $unit.cfg_rdata*] \
        nco_frequency [list $unit.u_carrier_nco.frequency*] \
        nco_cycles [list $unit.u_carrier_nco.cycles* $unit.u_carrier_nco.captured_cycles*] \
        nco_phase [list $unit.u_carrier_nco.phase* $unit.u_carrier_nco.captured_phase*] \
        correlators [list $unit.u_carrier_correlators.* $unit.u_range_correlators.*] \
        observables [list $unit.u_observables.*] \
        carrier_loop [list $unit.u_carrier_loop.*] \
        chip_loop [list $unit.u_chip_loop.*] \
        channel [list $unit.*]]
    foreach {class patterns} $classes {
        lappend lines [worst ${channel}_$class [list -to [endpoints $patterns]]]
    }
}

# shared units and the paths that leave a macro or a port
lappend lines [worst readback_shared [list -to [endpoints {u_registers.reg_rdata* u_filter.cfg_rdata* u_ka_records.cfg_rdata* u_x_records.cfg_rdata*}]]]
lappend lines [worst filter [list -to [endpoints {u_filter.*}]]]
lappend lines [worst sram_read [list -from [get_pins -of_objects [get_cells -hierarchical *macro] -filter "direction == output"]]]
lappend lines [worst register_port_out [list -to [get_ports {reg_ack reg_rdata*}]]]
lappend lines [worst exciter_out [list -to [get_ports exc_*]]]
lappend lines [worst stream_out [list -to [get_ports {rec_valid rec_last rec_data*}]]]
lappend lines [worst port_in [list -from [get_ports {rec_ready reg_req reg_write reg_addr* reg_wdata*}]]]
lappend lines [worst lane_capture [list -from [get_ports {ka_lane_data* x_lane_data*}]]]
# clock gate enables, at the latch of every gate and its copies in the tree
set gate_classes {datapath *.datapath_gate.u_gate* bank *.u_bank_gate.u_gate*}
if {[info exists added_gate_classes]} {
    lappend gate_classes {*}$added_gate_classes
}
foreach {class pattern} $gate_classes {
    set pins [get_pins -quiet $pattern/GATE]
    if {[llength $pins] == 0} {
        error "path class gate_$class names no clock gate"
    }
    lappend lines [worst gate_$class [list -to $pins]]
}
lappend lines [worst core_clk [list -to [get_pins -of_objects [all_registers -cells -clock [get_clocks core_clk]] -filter "name == D"]]]

set report [open $::env(PATH_REPORT) w]
puts $report [format "%-24s %8s %6s  %s" class slack cells path]
foreach line $lines {
    puts $report $line
}
close $report
