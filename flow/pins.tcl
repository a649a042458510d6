source [file join [file dirname [info script]] common.tcl]

open_stage $build/floorplan/2_macros.odb

set block [ord::get_db_block]
set placed {}

# ports by name or pattern, buses from the highest bit down unless asked otherwise
proc ports {patterns {order -decreasing}} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[$term getName] eq $pattern || ([string first * $pattern] >= 0 && [string match $pattern [$term getName]])} {
                lappend found [$term getName]
            }
        }
        if {$found eq ""} {
            error "no port matches $pattern"
        }
        set keyed [lmap name $found { list [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}] $name }]
        foreach pair [lsort -integer -index 0 $order $keyed] {
            lappend names [lindex $pair 1]
        }
    }
    return $names
}

proc place_row {names layer edge start pitch} {
    global placed
    set position $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            north { set location [list $position [microns [[[ord::get_db_block] getDieArea] yMax]]] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed $name
        set position [expr {$edge eq "west" ? $position - $pitch : $position + $pitch}]
    }
}

set die_height [microns [[$block getDieArea] yMax]]
set middle [expr {$die_height / 2}]

# west edge, north to south
set ka_lane [ports {ka_lane_rst_n ka_lane_data[5] ka_lane_data[4] ka_lane_data[3] ka_lane_clk ka_lane_data[2] ka_lane_data[1] ka_lane_data[0]}]
place_row $ka_lane $pin_layer_west west [expr {$die_height - $lane_inset}] $lane_pitch

set record_stream [ports {rec_valid rec_last rec_ready rec_data*}]
place_row $record_stream $pin_layer_west west [expr {$middle + $group_gap + ([llength $record_stream] - 1) * $bus_pitch}] $bus_pitch

place_row [ports {core_clk core_rst_n}] $pin_layer_west west $middle $bus_pitch

set register_port [ports {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
place_row $register_port $pin_layer_west west [expr {$middle - $group_gap}] $bus_pitch

set x_lane [ports {x_lane_rst_n x_lane_data[5] x_lane_data[4] x_lane_data[3] x_lane_clk x_lane_data[2] x_lane_data[1] x_lane_data[0]}]
place_row $x_lane $pin_layer_west west [expr {$lane_inset + ([llength $x_lane] - 1) * $lane_pitch}] $lane_pitch

# exciter, north edge over the standard cells of the north band
set core [$block getCoreArea]
set column_x [microns [expr {[$core xMax] - [[[ord::get_db] findMaster $big_sram] getWidth]}]]
set exciter [ports {exc_ka_chip exc_ka_carrier_lock exc_ka_range_lock exc_x_chip exc_x_carrier_lock exc_x_range_lock}]
set exciter_start [expr {([microns [$core xMin]] + $column_x) / 2 - ([llength $exciter] - 1) * $exciter_pitch / 2}]
place_row $exciter $pin_layer_edge north $exciter_start $exciter_pitch

# test, south edge, west half
set test [concat [ports {scan_clk scan_mode scan_en}] [ports scan_in* -increasing] [ports scan_out* -increasing]]
place_row $test $pin_layer_edge south $test_start $test_pitch

foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getName] ni $placed} {
        error "port [$term getName] belongs to no interface"
    }
}

save_stage $build/floorplan/3_pins.odb
