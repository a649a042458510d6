source [file join [file dirname [info script]] common.tcl]

read_corner_views
read_db $build/place/3_detail.odb
read_sdc $func_sdc
set_layout_rules
estimate_by_rules $slow_rules
file mkdir $build/cts
set block [ord::get_db_block]

# A tie cell of its own beside each macro pin and gate that is held constant, so that no tie net
# crosses a macro and breaks the macros' own slew limit.
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI

# A buffer on every input port that reaches logic directly. The repairs remove buffers that they
# did not insert themselves, so these are kept by dont_touch.
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} {
        continue
    }
    set loads [lmap load [$net getITerms] { $load getInst }]
    if {[llength $loads] == 1 && [string match *__buf_* [[[lindex $loads 0] getMaster] getName]]} {
        continue
    }
    set name [regsub -all {[][]} [$term getName] _]
    set cell $port_buffer
    foreach {lane lane_cell} $lane_port_buffers {
        if {[string match ${lane}_lane_data* [$term getName]]} {
            set cell $lane_cell
        }
    }
    set_dont_touch [insert_buffer -buffer_cell $cell -net [$term getName] -buffer_name ${name}_input -net_name ${name}_buffered]
}

# The lane data keep their buffer alone on the way to the capture flops, so that the twelve paths
# of a lane stay matched and no repair adds a cell to one of them.
set_dont_touch [get_nets {ka_lane_data* x_lane_data*}]

# trees of the test controls
estimate_parasitics -placement
repair_test_controls

# The clock muxes of the wrappers are the smallest size and drive the root of each tree, so they
# are sized up before the tree is built.
foreach inst [$block getInsts] {
    if {[string match *_clock_mux.u_mux [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst swapMaster [[ord::get_db] findMaster $clock_mux_master]
    }
}

join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[string match *_clock_mux.u_mux [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# clock trees: the core tree by script, then the lane trees by the tree builder
source [file join [file dirname [info script]] core_clock_tree.tcl]
set lane_roots {}
foreach lane {ka x} {
    lappend lane_roots [[[[$block findInst u_${lane}_lane_clock_mux.u_mux] findITerm X] getNet] getName]
}
build_clock_trees $lane_roots $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew $clock_buffer_distance

# The tree builder places a lane tree's root buffer among its first branches, up to 267 um from
# the lane clock mux, so that the mux, the weakest stage of the tree, drives that wire. Where a
# release asks for it, the root goes to the row of its mux, just east of it.
if {$lane_roots_beside_mux} {
    foreach lane {ka x} {
        set mux [$block findInst u_${lane}_lane_clock_mux.u_mux]
        set roots {}
        foreach term [[[$mux findITerm X] getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend roots [$term getInst]
            }
        }
        if {[llength $roots] != 1} {
            error "the $lane lane clock mux drives [llength $roots] cells, not one tree root"
        }
        set root [lindex $roots 0]
        set mux_box [$mux getBBox]
        $root setOrient [$mux getOrient]
        $root setLocation [$mux_box xMax] [$mux_box yMin]
        $root setPlacementStatus PLACED
        puts [format "%s lane tree root %s beside its clock mux at (%.2f, %.2f) um" $lane [$root getName] \
            [microns [$mux_box xMax]] [microns [$mux_box yMin]]]
    }
}

join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# Port budgets count from the mean clock arrival, which the constraints take once the tree exists.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_trees $build/cts/built
report_clock_slack $build/cts/built_slack.rpt {slow fast}

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_lane_regions
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_connect
check_supplies
file delete -force $build/cts/check_placement.rpt
check_placement -verbose -report_file_name $build/cts/check_placement.rpt
if {[file exists $build/cts/check_placement.rpt] && [file size $build/cts/check_placement.rpt] > 0} {
    error "the placement is not legal, see $build/cts/check_placement.rpt"
}

estimate_parasitics -placement
check_constraints $build/cts/check_setup.rpt
report_clock_trees $build/cts/clock
report_clock_slack $build/cts/cts_slack.rpt {slow fast}
report_lane_capture $build/cts/lane_capture.rpt
foreach clock {core_clk ka_lane_clk x_lane_clk} {
    report_checks -corner slow -path_delay max -path_group $clock -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $build/cts/setup_$clock.rpt
    report_checks -corner fast -path_delay min -path_group $clock -group_path_count 5 -format full_clock_expanded \
        -digits 3 > $build/cts/hold_$clock.rpt
}
report_design_area > $build/cts/area.rpt

save_stage $build/cts/4_cts.odb
