source [file join [file dirname [info script]] common.tcl]

open_stage $build/floorplan/3_pins.odb

# supplies
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# standard cell grid, met5 across the whole die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins sit only at the ends of the met5 straps on the west and east edges, where the
# power enters, so that the drop analysis feeds the grid there and nowhere else.
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set feed [dbu $feed_length]
foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    set term [odb::dbBTerm_create $net $name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    set ends 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} {
                continue
            }
            foreach {edge inner} [list [$die xMin] [expr {[$die xMin] + $feed}] [$die xMax] [expr {[$die xMax] - $feed}]] {
                if {[$box xMin] == $edge || [$box xMax] == $edge} {
                    set pin [odb::dbBPin_create $term]
                    odb::dbBox_create $pin $met5 [expr {min($edge, $inner)}] [$box yMin] [expr {max($edge, $inner)}] [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr ends
                }
            }
        }
    }
    if {$ends == 0} {
        error "no met5 strap of $name reaches the west or east edge"
    }
}

check_supplies
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

save_stage $build/floorplan/4_power.odb
