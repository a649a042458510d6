source [file join $repository tools eco_hooks.tcl]

# the routed layout of release 1.1 and the folder of this ECO
set release_database $build/final/8_final.odb
set eco_build $build/lane_format

# new registers of the patched RTL, by patterns of their instance names
set eco_new_register_patterns {
    u_ka.control?4?* u_ka.control?5?* u_ka.held_half* u_ka.half_held* u_ka.break_delayed*
    u_x.control?4?* u_x.control?5?* u_x.held_half* u_x.half_held* u_x.break_delayed*
}

# registers whose cones change: the CONTROL read-back bits 5:4
set eco_changed_registers {u_ka.cfg_rdata[4] u_ka.cfg_rdata[5] u_x.cfg_rdata[4] u_x.cfg_rdata[5]}

# the formed sample and its valid drive the nets of the FIFO read data that the channel reads
set eco_driven_nets {
    u_ka.formed_sample u_ka_fifo.read_data
    u_ka.formed_valid  u_ka_fifo.read_valid
    u_x.formed_sample  u_x_fifo.read_data
    u_x.formed_valid   u_x_fifo.read_valid
}

set eco_prefix lane_format_

# the global placer places the new logic alone, every release cell held
set eco_place_density 0.95

# slew margin of the last repair, in percent of the limit
set eco_last_slew_margin 17

# single-input cells through which a register output or the scan enable is spread
set eco_repeater_masters {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}

# New flops go on free core clock leaves only, nearest first, within the load of the tree builder.
# The guard, 30 um of wire, leaves room for the legalizer to move a flop out of its leaf's spread.
set eco_free_leaves core_clock_leaf_*
set eco_leaf_guard 0.006

# Repairs after the patch may resize and add the ECO's own cells but never touch a cell of the
# release, which is held in size and place until the stage ends. The patch stage lists them.
proc hold_release_cells {} {
    set ::held_cells [dict create]
    set file [open $::eco_build/layout/release_cells.txt]
    set release [dict create]
    while {[gets $file name] >= 0} {
        dict set release $name 1
    }
    close $file
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $release [$inst getName]]} {
            dict set ::held_cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
            $inst setDoNotTouch 1
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters $::padded_masters -left 1 -right 1
}

proc free_release_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::held_cells $name]} {
            lassign [dict get $::held_cells $name] status untouched
            $inst setPlacementStatus $status
            $inst setDoNotTouch $untouched
        }
    }
}
