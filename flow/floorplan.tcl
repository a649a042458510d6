source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc

# synthesized areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core height is set by the record column, whose back gaps grow in steps of the sram grid. The
# width follows from the 3:2 die, and the gap is chosen whose utilization comes nearest the target.
set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]
set core_left [dbu $side_margin]
set core_bottom [expr {4 * $row_dbu}]
set column_bottom [lowest_bottom $core_bottom]
set big_height [[[ord::get_db] findMaster $big_sram] getHeight]
set step [dbu $sram_grid]
set best {}
set first_gap [expr {[data_channel] + $step * int(ceil(double([dbu $back_gap_least] - [data_channel]) / $step))}]
set last_gap 1000000
if {$outline_back_gap > 0} {
    set first_gap [dbu $outline_back_gap]
    set last_gap [expr {$first_gap + 1}]
}
for {set gap $first_gap} {$gap < $last_gap} {incr gap $step} {
    set column_top [expr {[lindex [record_column $column_bottom $gap] end] + $big_height}]
    set rows [expr {int(ceil(double($column_top - $core_bottom) / $row_dbu))}]
    set core_top [expr {$core_bottom + $rows * $row_dbu}]
    set least_width [expr {($core_top + [dbu $top_margin_least]) / $die_ratio - 2 * $core_left}]
    set sites [expr {int(ceil($least_width / $site_dbu))}]
    set core_width [expr {$sites * $site_dbu}]
    set fill [expr {($cell_area + $macro_area) / ([microns $core_width] * [microns [expr {$core_top - $core_bottom}]])}]
    if {$best eq "" || abs($fill - $utilization) < abs([lindex $best 0] - $utilization)} {
        set best [list $fill $gap $rows $sites]
    }
    if {$fill < $utilization} {
        break
    }
}
lassign $best fill gap rows sites
set core_right [expr {$core_left + $sites * $site_dbu}]
set core_top [expr {$core_bottom + $rows * $row_dbu}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {round($die_width * $die_ratio)}]

initialize_floorplan -site $site \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $core_left] [microns $core_bottom] [microns $core_right] [microns $core_top]]
source $platform/make_tracks.tcl

set report [open $build/floorplan/floorplan.rpt w]
puts $report [format "die_um %.2f %.2f" [microns $die_width] [microns $die_height]]
puts $report [format "core_um %.2f %.2f %.2f %.2f" [microns $core_left] [microns $core_bottom] [microns $core_right] [microns $core_top]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization %.4f" $fill]
puts $report [format "data_channel_um %.2f" [microns [data_channel]]]
puts $report [format "back_gap_um %.2f" [microns $gap]]
close $report

save_stage $build/floorplan/1_floorplan.odb
