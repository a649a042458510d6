source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $eco_build/patch/cones.tcl

set ::clock_tree_built 1
read_corner_views
read_db $release_database
read_sdc $func_sdc
set_layout_rules
estimate_by_rules $slow_rules
file mkdir $eco_build/layout

set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}$scan_pairs]

# fillers and metal fill are placed again at the end
remove_fillers
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
set release_insts [dict create]
set release_list [open $eco_build/layout/release_cells.txt w]
foreach inst [$block getInsts] {
    dict set release_insts [$inst getName] [$inst getPlacementStatus]
    puts $release_list [$inst getName]
}
close $release_list
global_route -start_incremental

# names as the database keeps them, with the bus brackets escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\[ _ \\] _ [ _ ] _ . _ $ _} $name
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [db_name $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the release layout"
    }
    return $inst
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc master_matches {inst patterns} {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Nets that carry the value of a net, through the release's buffers and inverter pairs.
proc copies_of {net {wanted 0}} {
    set copies [expr {$wanted ? {} : [list $net]}]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[string match $::eco_prefix* [$inst getName]]} {
                continue
            }
            set flip [master_matches $inst {*__inv_* *__clkinv_*}]
            if {!$flip && ![master_matches $inst $::eco_repeater_masters]} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [set next [$output getNet]] eq "NULL"} {
                continue
            }
            set polarity [expr {$inverted ^ $flip}]
            lappend queue [list $next $polarity]
            if {$polarity == $wanted} {
                lappend copies $next
            }
        }
    }
    return $copies
}

proc nearest_copy {net x y} {
    set best $net
    set best_distance Inf
    foreach copy [copies_of $net] {
        set driver [$copy getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [location [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    return $best
}

# scan data inputs on a net or its copies
proc scan_readers {net} {
    set readers {}
    foreach copy [copies_of $net] {
        foreach term [$copy getITerms] {
            if {[[$term getMTerm] getName] eq "SCD"} {
                lappend readers $term
            }
        }
    }
    return $readers
}

# cells of a register's next state, back to registers and ports
proc next_state_cells {register} {
    set cells [dict create]
    set queue {}
    foreach term [$register getITerms] {
        if {![$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"
            && [[$term getMTerm] getName] ni {CLK SCD SCE}} {
            lappend queue [$term getNet]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $cells [$inst getName]] || [string match *sdf* [[$inst getMaster] getName]]} {
            continue
        }
        dict set cells [$inst getName] 1
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                lappend queue [$term getNet]
            }
        }
    }
    return $cells
}

# Readers of a net or its copies that belong to the given cells. Buffers stay where they are,
# since their copies may also carry the net to readers outside the cells.
proc readers_in {net cells {polarity 0}} {
    set readers {}
    foreach copy [copies_of $net $polarity] {
        foreach term [$copy getITerms] {
            set inst [$term getInst]
            if {![$term isOutputSignal] && [dict exists $cells [$inst getName]]
                && ![master_matches $inst [concat $::eco_repeater_masters {*__inv_* *__clkinv_*}]]} {
                lappend readers $term
            }
        }
    }
    return $readers
}

# The formed sample takes over the nets that the FIFO read registers drive. The registers get nets
# of their own, which keep their scan path and the hold logic of their own next state.
set driven [dict create]
foreach takeover $eco_takeovers {
    lassign $takeover kept register pin
    set register_inst [find_inst $register]
    set term [$register_inst findITerm $pin]
    set net [$term getNet]
    set source [odb::dbNet_create $block "$eco_prefix[plain_name $register]_$pin"]
    set own [next_state_cells $register_inst]
    set scan [concat [scan_readers $net] [readers_in $net $own]]
    if {[llength [readers_in $net $own 1]]} {
        error "$register reads its own output through an inverter, which the patch does not move"
    }
    $term disconnect
    $term connect $source
    foreach reader $scan {
        set reader_net [$reader getNet]
        $reader disconnect
        $reader connect $source
        touch $reader_net
    }
    dict set driven $kept $net
    touch $net
    touch $source
}

# new registers, as scan flops with their scan input looped back until stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set new_cells {}
set new_registers {}
set register_outputs [dict create]
foreach entry $eco_new_registers {
    lassign $entry name master pins
    if {![dict exists $twins $master]} {
        error "$name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] [db_name $name]]
    dict for {pin net} $pins {
        if {$pin in {Q Q_N}} {
            set output [odb::dbNet_create $block [db_name $net]]
            [$inst findITerm $pin] connect $output
            dict set register_outputs $net $output
        }
    }
    lappend new_cells $inst
    lappend new_registers [list $inst $pins]
}

set copied {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell_master [db_name $name]]
    lappend new_cells $inst
    lappend copied [list $inst $pins]
}

# nets inside the cones
set cone_nets [dict create]
proc cone_net {patched_net} {
    if {[dict exists $::driven $patched_net]} {
        return [dict get $::driven $patched_net]
    }
    if {[dict exists $::register_outputs $patched_net]} {
        return [dict get $::register_outputs $patched_net]
    }
    if {![dict exists $::cone_nets $patched_net]} {
        set net [odb::dbNet_create $::block "$::eco_prefix[plain_name $patched_net]"]
        dict set ::cone_nets $patched_net $net
    }
    dict get $::cone_nets $patched_net
}

# first places from the cells that the cones join, then the mean of their neighbours
set anchors [dict create]
proc anchor {inst x y} {
    dict lappend ::anchors [$inst getName] [list $x $y]
}
foreach entry [concat $copied $new_registers] {
    lassign $entry inst pins
    dict for {pin patched_net} $pins {
        if {[dict exists $eco_sources $patched_net]} {
            set source [dict get $eco_sources $patched_net]
            switch [lindex $source 0] {
                register {
                    anchor $inst {*}[location [find_inst [lindex $source 1]]]
                }
                release_net {
                    set driver [[$block findNet [db_name [lindex $source 1]]] getFirstOutput]
                    if {$driver ne "NULL"} {
                        anchor $inst {*}[location [$driver getInst]]
                    }
                }
            }
        }
        if {[dict exists $driven $patched_net]} {
            foreach term [[dict get $driven $patched_net] getITerms] {
                if {![$term isOutputSignal]} {
                    anchor $inst {*}[location [$term getInst]]
                }
            }
        }
    }
}
set changed_data [dict create]
foreach entry $eco_changed_registers {
    lassign $entry name pins
    set inst [find_inst $name]
    dict set changed_data $name [list $inst [dict get $pins D]]
}

# neighbours by patched net
set members [dict create]
foreach entry [concat $copied $new_registers] {
    lassign $entry inst pins
    dict for {pin patched_net} $pins {
        if {$pin ni {CLK RESET_B SET_B}} {
            dict lappend members $patched_net $inst
        }
    }
}
dict for {name entry} $changed_data {
    lassign $entry inst data
    dict lappend members $data $inst
}

set neighbours [dict create]
dict for {patched_net insts} $members {
    foreach inst $insts {
        foreach other $insts {
            if {$other ne $inst} {
                dict lappend neighbours [$inst getName] $other
            }
        }
    }
}

proc mean {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

proc relax {cells passes} {
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst $cells {
            set name [$inst getName]
            set points [expr {[dict exists $::anchors $name] ? [dict get $::anchors $name] : {}}]
            if {[dict exists $::neighbours $name]} {
                foreach other [dict get $::neighbours $name] {
                    set other_name [$other getName]
                    lappend points [expr {[dict exists $::position $other_name] ? [dict get $::position $other_name] : [location $other]}]
                }
            }
            if {[llength $points]} {
                dict set ::position $name [mean $points]
            }
        }
    }
}

set position [dict create]
set all_points [concat {*}[dict values $anchors]]
foreach inst $new_cells {
    set name [$inst getName]
    dict set position $name [mean [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : $all_points}]]
}
relax $new_cells 60

# New flops take a free core clock leaf of the full size, the nearest one that has room for them
# inside its own spread of sinks, and are placed there, because the leaves near the sample input
# are full. Leaves that the matching made smaller have no room to spare at tt.
proc pin_capacitance {master pin} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} {
        error "no library pin $master/$pin"
    }
    get_property $lib_pin capacitance
}

proc leaf_load {points} {
    set capacitance 0.0
    set xs {}
    set ys {}
    foreach point $points {
        lassign $point x y pin_load
        set capacitance [expr {$capacitance + $pin_load}]
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {max($width + $height, 0.7 * sqrt([llength $points] * $width * $height))}]
    expr {$capacitance + $::core_wire_capacitance * $wire}
}

proc clamp {value low high} {
    expr {min(max($value, $low), $high)}
}

set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match $eco_free_leaves [$inst getName]] || [[$inst getMaster] getName] ne $core_leaf_cell} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    set points {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            set sink [$term getInst]
            lappend points [concat [location $sink] [pin_capacitance [[$sink getMaster] getName] [[$term getMTerm] getName]]]
        }
    }
    dict set leaves [$inst getName] [list $inst $net $points]
}

set flop_leaves [dict create]
foreach entry $new_registers {
    lassign $entry inst pins
    lassign [dict get $position [$inst getName]] x y
    set load [pin_capacitance [[$inst getMaster] getName] CLK]
    set best ""
    set best_distance Inf
    dict for {name leaf} $leaves {
        lassign $leaf leaf_inst net points
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set px [clamp $x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        set py [clamp $y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance && [leaf_load [concat $points [list [list $px $py $load]]]] <= $core_leaf_load - $eco_leaf_guard} {
            set best [list $name $px $py]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free leaf has room for [$inst getName]"
    }
    lassign $best name px py
    lassign [dict get $leaves $name] leaf_inst net points
    lappend points [list $px $py $load]
    dict set leaves $name [list $leaf_inst $net $points]
    dict set flop_leaves [$inst getName] $name
    dict set position [$inst getName] [list $px $py]
    [$inst findITerm CLK] connect $net
    touch $net
}

# the logic again around the flops in their new places
relax [lmap entry $copied { lindex $entry 0 }] 60
foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# cone inputs, each from the copy of its source nearest the reader
proc source_net {patched_net inst} {
    if {![dict exists $::eco_sources $patched_net]} {
        return [cone_net $patched_net]
    }
    lassign [location $inst] x y
    set source [dict get $::eco_sources $patched_net]
    switch [lindex $source 0] {
        register {
            set register [find_inst [lindex $source 1]]
            set net [[$register findITerm [lindex $source 2]] getNet]
            lappend ::copy_readers [list $inst $patched_net $net]
            return [nearest_copy $net $x $y]
        }
        release_net {
            set net [$::block findNet [db_name [lindex $source 1]]]
            if {$net eq "NULL"} {
                error "no net [lindex $source 1] in the release layout"
            }
            lappend ::copy_readers [list $inst $patched_net $net]
            return [nearest_copy $net $x $y]
        }
        new_register -
        taken {
            return [cone_net $patched_net]
        }
        port {
            set port [$::block findBTerm [db_name [lindex $source 1]]]
            if {$port eq "NULL"} {
                error "no port [lindex $source 1]"
            }
            return [nearest_copy [$port getNet] $x $y]
        }
        constant {
            set value [lindex $source 1]
            set tie [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__conb_1] \
                "$::eco_prefix[plain_name [$inst getName]]_tie[incr ::tie_count]"]
            $tie setLocation {*}[$inst getLocation]
            $tie setPlacementStatus PLACED
            lappend ::new_cells $tie
            set net [odb::dbNet_create $::block "[$tie getName]_net"]
            [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
            return $net
        }
        default {
            error "unknown source $source of $patched_net"
        }
    }
}
set tie_count 0
set copy_readers {}

foreach entry $copied {
    lassign $entry inst pins
    dict for {pin patched_net} $pins {
        set term [$inst findITerm $pin]
        if {[$term isOutputSignal]} {
            set net [cone_net $patched_net]
        } else {
            set net [source_net $patched_net $inst]
        }
        $term connect $net
        touch $net
    }
}

# the read-back registers take their new cones, and what only the old ones read is swept
set old_data {}
dict for {name entry} $changed_data {
    lassign $entry inst data
    set term [$inst findITerm D]
    lappend old_data [$term getNet]
    $term disconnect
    set net [source_net $data $inst]
    $term connect $net
    touch $net
}

foreach entry $new_registers {
    lassign $entry inst pins
    dict for {pin patched_net} $pins {
        if {$pin in {RESET_B SET_B D}} {
            set net [source_net $patched_net $inst]
            [$inst findITerm $pin] connect $net
            touch $net
        }
    }
}

# every release cell stays where it is
foreach inst [$block getInsts] {
    if {[dict exists $release_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

# the logic by the global placer, with the flops held beside their leaves
foreach entry $new_registers {
    [lindex $entry 0] setPlacementStatus LOCKED
}
global_placement -incremental -density $eco_place_density
foreach entry $new_registers {
    [lindex $entry 0] setPlacementStatus PLACED
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_insts $name]} {
        $inst setPlacementStatus [dict get $release_insts $name]
    }
}

proc is_reader {term} {
    expr {![$term isOutputSignal] && ![string match *__diode_* [[[$term getInst] getMaster] getName]]}
}

set swept {}
set queue [lmap net $old_data { $net getName }]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getBTerms] ne "" || [llength [lmap term [$net getITerms] { expr {[is_reader $term] ? $term : [continue]} }]]} {
        continue
    }
    set driver [$net getFirstOutput]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {$inst ne "NULL" && [string match *__diode_* [[$inst getMaster] getName]]} {
            lappend swept [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[dict exists $twins [[$inst getMaster] getName]] || [string match *sdf* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    foreach term [$inst getITerms] {
        set input [$term getNet]
        if {$input ne "NULL" && ![$term isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
            lappend queue [$input getName]
            touch $input
        }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# the copies of release nets picked again from the legal places of their readers
foreach entry $copy_readers {
    lassign $entry inst patched_net base
    lassign [location $inst] x y
    set best [nearest_copy $base $x $y]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term isOutputSignal] || $net eq $best} {
            continue
        }
        if {[lsearch -exact [copies_of $base] $net] >= 0} {
            $term disconnect
            $term connect $best
            touch $net
            touch $best
        }
    }
}

# The leaf loads again from the legal places. A flop that the legalizer took too far from its
# leaf moves to the nearest leaf that has room for it where it now stands.
proc sink_points {net} {
    set points {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            set sink [$term getInst]
            lappend points [concat [location $sink] [pin_capacitance [[$sink getMaster] getName] [[$term getMTerm] getName]]]
        }
    }
    return $points
}

set clock_report [open $eco_build/layout/new_flop_clocks.rpt w]
foreach entry $new_registers {
    lassign $entry inst pins
    lassign [location $inst] x y
    set clock [[$inst findITerm CLK] getNet]
    if {[leaf_load [sink_points $clock]] > $core_leaf_load} {
        [$inst findITerm CLK] disconnect
        set best ""
        set best_distance Inf
        dict for {name leaf} $leaves {
            lassign $leaf leaf_inst net
            lassign [location $leaf_inst] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance && [leaf_load [concat [sink_points $net] [list [list $x $y 0.002]]]] <= $core_leaf_load} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no free leaf has room for [$inst getName] where it stands"
        }
        set clock [lindex [dict get $leaves $best] 1]
        [$inst findITerm CLK] connect $clock
        touch $clock
        dict set flop_leaves [$inst getName] $best
    }
    set leaf_inst [[$clock getFirstOutput] getInst]
    lassign [location $leaf_inst] lx ly
    puts $clock_report [format "%s %s %.1f %.4f" [$inst getName] [$leaf_inst getName] \
        [expr {abs($lx - $x) + abs($ly - $y)}] [leaf_load [sink_points $clock]]]
    set enable [nearest_copy $scan_enable $x $y]
    [$inst findITerm SCE] connect $enable
    touch $enable
}
close $clock_report

# Stitching: each new flop joins a core chain that is shorter than the shortest one plus two,
# ahead of the chain flop nearest to it, never after a synchronizer's first stage and never ahead
# of a falling-edge flop, so that the core chains stay within two flops of each other.
set chains [dict create]
set chain_file [open $build/place/scan_chains.rpt]
while {[gets $chain_file line] >= 0} {
    if {![regexp {^(\d+) (\S+) (\S+) (\d) (\S+)$} $line -> index domain edge first name]} {
        error "unparsed line of the scan chain report: $line"
    }
    dict lappend chains $index [list $domain $edge $first $name]
}
close $chain_file
set core_indexes [lmap index [dict keys $chains] { expr {[lindex [dict get $chains $index] 0 0] eq "core" ? $index : [continue]} }]

foreach entry [lsort -index 0 [lmap entry $new_registers { list [[lindex $entry 0] getName] [lindex $entry 0] }]] {
    lassign $entry name inst
    lassign [location $inst] x y
    set shortest [lindex [lsort -integer [lmap index $core_indexes { llength [dict get $chains $index] }]] 0]
    set best ""
    set best_distance Inf
    foreach index $core_indexes {
        set chain [dict get $chains $index]
        if {[llength $chain] >= $shortest + 2} {
            continue
        }
        for {set position 1} {$position < [llength $chain]} {incr position} {
            lassign [lindex $chain $position] domain edge first next_name
            if {$edge ne "rise" || [lindex $chain $position-1 2]} {
                continue
            }
            lassign [location [find_inst $next_name]] nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance < $best_distance} {
                set best [list $index $position]
                set best_distance $distance
            }
        }
    }
    lassign $best index position
    set chain [dict get $chains $index]
    set next [find_inst [lindex $chain $position 3]]
    set next_data [$next findITerm SCD]
    set previous [$next_data getNet]
    $next_data disconnect
    $next_data connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $previous
    touch $previous
    dict set chains $index [linsert $chain $position [list core rise 0 $name]]
}

set chain_report [open $eco_build/layout/scan_chains.rpt w]
foreach index [lsort -integer [dict keys $chains]] {
    foreach flop [dict get $chains $index] {
        lassign $flop domain edge first name
        puts $chain_report [format "%d %s %s %d %s" $index $domain $edge $first $name]
    }
}
close $chain_report

set cell_report [open $eco_build/layout/cells.rpt w]
foreach inst $new_cells {
    puts $cell_report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $swept {
    puts $cell_report "removed [join $entry]"
}
close $cell_report
puts "lane format patch: [llength $new_cells] cells added, [llength $swept] removed"

# the nets whose pins changed are routed again
global_connect
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
route_in_detail $eco_build/layout/route_drc.rpt $signal_layers $route_time_limit
global_connect
check_supplies

save_stage $eco_build/layout/1_patch.odb

extract_corners $eco_build/layout/patch
check_constraints $eco_build/layout/check_setup.rpt
report_clock_slack $eco_build/layout/patch_slack.rpt {slow fast}
report_limit_violators $eco_build/layout/limits.rpt
