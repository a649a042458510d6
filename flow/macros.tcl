source [file join [file dirname [info script]] common.tcl]

open_stage $build/floorplan/1_floorplan.odb

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances of $master"
    }
    return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set big [[ord::get_db] findMaster $big_sram]
set small [[ord::get_db] findMaster $small_sram]
set big_width [$big getWidth]
set big_height [$big getHeight]
set step [dbu $sram_grid]
set channel [data_channel]

# record column
set column_x [expr {[$core xMax] - $big_width}]
set bottom [lowest_bottom [expr {[$core yMin] + [dbu $end_gap_least]}]]
set offset [dbu $sram_top_offset]
set highest_top [expr {[$core yMax] - [dbu $end_gap_least]}]
set top [expr {$highest_top - (($highest_top - $offset) % $step)}]
set gap [expr {($top - $bottom - 6 * $big_height - 3 * $channel) / 2}]
if {$gap < [dbu $back_gap_least]} {
    error "the record column does not fit the core: back gap [microns $gap] um"
}
set edges [record_column $bottom $gap]
set column_names {x_word2 x_word1 x_word0 ka_word2 ka_word1 ka_word0}
set orientations {MX R0 MX R0 MX R0}
foreach name $column_names y $edges orientation $orientations {
    put_macro [find_macro $big_sram [dict get $record_macros $name]] $column_x $y $orientation
}

# filter stack, its channel in line with the middle one of the column
set site_dbu [dbu $site_width]
set setback [expr {int(ceil(double([dbu $filter_setback]) / $site_dbu)) * $site_dbu}]
set filter_x [expr {$column_x - $setback - $big_width}]
set history_y [lindex $edges 3]
set state_y [expr {[lindex $edges 2] + $big_height - [$small getHeight]}]
put_macro [find_macro $big_sram $history_macro] $filter_x $history_y R0
put_macro [find_macro $small_sram $state_macro] $filter_x $state_y MX

# Soft blockages keep the channels open for the data pins while buffers may still go there.
set channels {}
foreach y [list [lindex $edges 0] [lindex $edges 2] [lindex $edges 4]] {
    lappend channels [list $column_x [expr {$y + $big_height}] [$core xMax] [expr {$y + $big_height + $channel}]]
}
lappend channels [list $filter_x [expr {$state_y + [$small getHeight]}] [expr {$filter_x + $big_width}] $history_y]
foreach box $channels {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

set report [open $build/floorplan/macros.rpt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
close $report

save_stage $build/floorplan/2_macros.odb
