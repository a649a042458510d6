source [file join [file dirname [info script]] common.tcl]

open_stage $build/floorplan/5_scan_swap.odb
file mkdir $build/place
check_constraints $build/place/check_setup.rpt
check_crossings $build/place/crossings_synthesized.rpt

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_dbu [dbu $row_height]
set site_dbu [dbu $site_width]

# the first free sites of a row from the west edge of the core
proc free_spot {y width} {
    global block core site_dbu
    set x [$core xMin]
    set moved 1
    while {$moved} {
        set moved 0
        foreach inst [$block getInsts] {
            if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
                continue
            }
            set box [$inst getBBox]
            if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] < $x + $width && $x < [$box xMax]} {
                set x [expr {$site_dbu * int(ceil(double([$box xMax]) / $site_dbu))}]
                set moved 1
            }
        }
    }
    return $x
}

# Each clock mux is fixed in the row of its clock pin, so that the root of every tree starts at
# the edge and the scan clock, which comes from the south edge, does not pull it inward.
foreach clock {core_clk ka_lane_clk x_lane_clk} {
    set port [$block findBTerm $clock]
    set muxes {}
    foreach term [[$port getNet] getITerms] {
        if {[string match *mux2* [[[$term getInst] getMaster] getName]] && [[$term getMTerm] getName] eq "A0"} {
            lappend muxes [$term getInst]
        }
    }
    if {[llength $muxes] != 1} {
        error "$clock reaches [llength $muxes] clock muxes"
    }
    set mux [lindex $muxes 0]
    set pin_y [[[lindex [$port getBPins] 0] getBBox] yCenter]
    set row_y [expr {[$core yMin] + $row_dbu * int(($pin_y - [$core yMin]) / $row_dbu)}]
    set x [free_spot $row_y [[$mux getMaster] getWidth]]
    $mux setOrient [expr {(($row_y - [$core yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
    $mux setLocation $x $row_y
    $mux setPlacementStatus FIRM
}

# The capture flops and the write side of each sample FIFO are held in a region at their lane's
# corner: every register of the lane clock and the logic in front of it.
foreach {lane corner} {ka north x south} {
    set lane_flops [dict create]
    foreach cell [all_registers -cells -clock [get_clocks ${lane}_lane_clk]] {
        dict set lane_flops [sta::sta_to_db_inst $cell] 1
    }
    set members [dict create]
    set area 0
    foreach flop [dict keys $lane_flops] {
        foreach pin {D RESET_B SET_B} {
            if {[$flop findITerm $pin] eq "NULL"} {
                continue
            }
            foreach member [get_fanin -to [get_pins [$flop getName]/$pin] -only_cells] {
                if {[get_full_name $member] eq ""} {
                    continue
                }
                set inst [sta::sta_to_db_inst $member]
                if {[dict exists $members $inst] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[$inst findITerm SCD] ne "NULL" && ![dict exists $lane_flops $inst]} {
                    continue
                }
                dict set members $inst 1
                incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
            }
        }
    }
    set side [expr {$site_dbu * int(ceil(sqrt($area / $lane_region_density) / $site_dbu))}]
    if {$corner eq "north"} {
        set box [list [$core xMin] [expr {[$core yMax] - $side}] [expr {[$core xMin] + $side}] [$core yMax]]
    } else {
        set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $side}] [expr {[$core yMin] + $side}]]
    }
    set region [odb::dbRegion_create $block ${lane}_lane]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${lane}_lane]
    foreach inst [dict keys $members] {
        $group addInst $inst
    }
    puts [format "%s lane region: %d cells, %.0f um square" $lane [dict size $members] [microns $side]]
}

# The net between the two stages of each synchronizer is kept as it is, so that no repair puts a
# buffer there and the first stage keeps feeding the second alone.
set domain_of [clock_domains]
dict for {inst where} $domain_of {
    if {[first_stage $inst $domain_of] && [second_stage $inst $domain_of] ne ""} {
        [[$inst findITerm Q] getNet] setDoNotTouch 1
    }
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_clock_slack $build/place/global_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/place/global_setup.rpt

save_stage $build/place/1_global.odb
