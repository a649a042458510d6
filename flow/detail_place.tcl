source [file join [file dirname [info script]] common.tcl]

open_stage $build/place/2_scan_stitch.odb

estimate_parasitics -placement
repair_design

# The second stage of each synchronizer is moved beside its first stage, so that the kept net
# between them stays short, before the cells are legalized.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    foreach term [$net getITerms] {
        if {[$term getMTerm] ne [$driver getMTerm] && [[$term getMTerm] getName] eq "D"} {
            [$term getInst] setLocation [expr {$x + [[[$driver getInst] getMaster] getWidth]}] $y
        }
    }
}

join_lane_regions

# conb_1 beside some cells breaks a spacing rule of the kit
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
global_connect
check_supplies
file delete -force $build/place/check_placement.rpt
check_placement -verbose -report_file_name $build/place/check_placement.rpt
if {[file exists $build/place/check_placement.rpt] && [file size $build/place/check_placement.rpt] > 0} {
    error "the placement is not legal, see $build/place/check_placement.rpt"
}

estimate_parasitics -placement
check_constraints $build/place/check_setup_placed.rpt
check_crossings $build/place/crossings.rpt
report_clock_slack $build/place/placed_slack.rpt
foreach clock {core_clk ka_lane_clk x_lane_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $build/place/placed_setup_$clock.rpt
}
report_design_area > $build/place/area.rpt

save_stage $build/place/3_detail.odb
write_def $build/place/cittern_nav.def
write_verilog -remove_cells [list $tap_master] $build/place/cittern_nav.v

# The equivalence check compares with the RTL in functional use, so its netlist has no scan outputs.
foreach term [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells [list $tap_master] $build/place/cittern_nav_equivalence.v
