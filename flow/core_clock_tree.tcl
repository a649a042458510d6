# The core clock tree is built here rather than by the tree builder: a binary trunk of inverters
# from the clock mux to taps at the centres of groups of equal load, one tap for each group, and
# leaves that each drive a cluster of sinks of about equal load. Every sink therefore passes the
# same cells: the mux, the spine, one inverter for each trunk level with the same number of
# repeaters on each arm of a level, a tap and a leaf. The leaves of the gated registers are copies
# of their clock gate, so that no path passes an extra gate.

set block [ord::get_db_block]
set database [ord::get_db]

# pin capacitance of a library pin at the slow corner
proc pin_capacitance {master pin} {
    global pin_capacitances
    set key $master/$pin
    if {![info exists pin_capacitances($key)]} {
        set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
        if {$lib_pin eq ""} {
            error "no library pin $key"
        }
        set pin_capacitances($key) [get_property $lib_pin capacitance]
    }
    return $pin_capacitances($key)
}

# Load of a cluster of points {x y capacitance ...}: the pins and a Steiner estimate of its wire,
# at least the half perimeter of the points' box.
proc cluster_load {points} {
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
    set count [llength $points]
    set wire [expr {max($width + $height, 0.7 * sqrt($count * $width * $height))}]
    expr {$capacitance + $::core_wire_capacitance * $wire}
}

# Splits points into two parts across the longer side of their box, the first holding the given
# share of their capacitance.
proc bisect {points share} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set total 0.0
    foreach point $sorted {
        set total [expr {$total + [lindex $point 2]}]
    }
    set sum 0.0
    set index 0
    foreach point $sorted {
        set sum [expr {$sum + [lindex $point 2]}]
        incr index
        if {$sum >= $share * $total - 1e-9 || $index == [llength $sorted] - 1} {
            break
        }
    }
    list [lrange $sorted 0 [expr {$index - 1}]] [lrange $sorted $index end]
}

# Clusters of about equal estimated load, each at most the given load, or a single point.
proc leaf_clusters {points most} {
    set load [cluster_load $points]
    if {$load <= $most || [llength $points] == 1} {
        return [list $points]
    }
    set count [expr {int(ceil($load / $most))}]
    set first [expr {$count / 2}]
    lassign [bisect $points [expr {double($first) / $count}]] low high
    concat [leaf_clusters $low $most] [leaf_clusters $high $most]
}

# A cluster far under the load limit, such as a lone register, joins the nearest other cluster
# where their joint load stays within a quarter over the limit.
proc join_small_clusters {clusters most} {
    set small {}
    set kept {}
    foreach cluster $clusters {
        if {[cluster_load $cluster] < $::core_leaf_small * $most} {
            lappend small $cluster
        } else {
            lappend kept $cluster
        }
    }
    foreach cluster $small {
        lassign [centre $cluster] x y
        set best ""
        set index 0
        foreach other $kept {
            lassign [centre $other] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {($best eq "" || $distance < $best) && [cluster_load [concat $other $cluster]] <= 1.25 * $most} {
                set best $distance
                set best_index $index
            }
            incr index
        }
        if {$best eq ""} {
            lappend kept $cluster
        } else {
            lset kept $best_index [concat [lindex $kept $best_index] $cluster]
        }
    }
    return $kept
}

# capacitance-weighted centre of points
proc centre {points} {
    set weight 0.0
    set x 0.0
    set y 0.0
    foreach point $points {
        lassign $point px py capacitance
        set weight [expr {$weight + $capacitance}]
        set x [expr {$x + $px * $capacitance}]
        set y [expr {$y + $py * $capacitance}]
    }
    list [expr {$x / $weight}] [expr {$y / $weight}]
}

# A place for a new clock cell: out of the macros and the lane regions with a margin, and inside the
# core.
proc clear_place {x y} {
    global keep_outs core_box
    foreach box $keep_outs {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$left - $x}] 0] [list [expr {$right - $x}] 0] \
                [list 0 [expr {$bottom - $y}]] [list 0 [expr {$top - $y}]]]
            set best ""
            foreach move $moves {
                lassign $move dx dy
                lassign $core_box core_left core_bottom core_right core_top
                set nx [expr {$x + $dx}]
                set ny [expr {$y + $dy}]
                if {$nx < $core_left || $nx > $core_right || $ny < $core_bottom || $ny > $core_top} {
                    continue
                }
                set distance [expr {abs($dx) + abs($dy)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set place [list $nx $ny]
                }
            }
            return [clear_place {*}$place]
        }
    }
    list $x $y
}

proc new_clock_net {name} {
    global block core_clock_nets
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    lappend core_clock_nets $net
    return $net
}

# a clock cell of the core tree at a clear place near x y, driving its own new net
proc new_clock_cell {master_name name x y input_net output_pin} {
    global block database core_clock_cells
    set inst [odb::dbInst_create $block [$database findMaster $master_name] $name]
    lassign [clear_place $x $y] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend core_clock_cells $inst
    set input_pin [expr {[string match *sdlclkp* $master_name] ? "CLK" : "A"}]
    [$inst findITerm $input_pin] connect $input_net
    set output [new_clock_net ${name}_out]
    [$inst findITerm $output_pin] connect $output
    return $output
}

proc output_pin_of {master_name} {
    if {[string match *clkinv* $master_name]} {
        return Y
    }
    if {[string match *sdlclkp* $master_name]} {
        return GCLK
    }
    return X
}

# Repeaters evenly spaced on the way from one point to another, horizontal leg first, each driving
# the next; the last net drives the far end.
proc repeat_arm {input_net from to count name} {
    global core_trunk_inverter
    lassign $from x0 y0
    lassign $to x1 y1
    set horizontal [expr {abs($x1 - $x0)}]
    set length [expr {$horizontal + abs($y1 - $y0)}]
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1.0)}]
        if {$along <= $horizontal} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $horizontal)}]
        }
        set net [new_clock_cell $core_trunk_inverter ${name}_repeater_$index $x $y $net Y]
    }
    return $net
}

# The trunk above a list of taps {x y capacitance tap_index}: bisected by capacitance, with an
# inverter at the midpoint of its two halves. Returns the node {x y level parts}.
proc trunk_node {taps level} {
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] x y capacitance index
        return [list $x $y $level tap $index]
    }
    lassign [bisect $taps 0.5] low high
    set low_node [trunk_node $low [expr {$level + 1}]]
    set high_node [trunk_node $high [expr {$level + 1}]]
    set x [expr {([lindex $low_node 0] + [lindex $high_node 0]) / 2.0}]
    set y [expr {([lindex $low_node 1] + [lindex $high_node 1]) / 2.0}]
    list $x $y $level node [list $low_node $high_node]
}

# longest arm at each level of the trunk
proc arm_lengths {node} {
    global longest_arm
    lassign $node x y level kind parts
    if {$kind eq "tap"} {
        return
    }
    foreach child $parts {
        set arm [expr {abs([lindex $child 0] - $x) + abs([lindex $child 1] - $y)}]
        if {![info exists longest_arm($level)] || $arm > $longest_arm($level)} {
            set longest_arm($level) $arm
        }
        arm_lengths $child
    }
}

# Builds a node's inverter and its arms; the taps' nets are connected below. At a level whose
# arms are long, each arm gets an inverter of its own at the node, so that no inverter drives two
# long arms and every path still passes one inverter at each level.
proc build_node {node input_net name} {
    global core_trunk_inverter arm_repeaters split_level tap_inputs
    lassign $node x y level kind parts
    if {$kind eq "tap"} {
        set tap_inputs($parts) $input_net
        return
    }
    if {!$split_level($level)} {
        set net [new_clock_cell $core_trunk_inverter ${name} $x $y $input_net Y]
    }
    set side 0
    foreach child $parts {
        if {$split_level($level)} {
            set net [new_clock_cell $core_trunk_inverter ${name}_arm_$side $x $y $input_net Y]
        }
        set arm [repeat_arm $net [list $x $y] [lrange $child 0 1] $arm_repeaters($level) ${name}_${side}]
        build_node $child $arm ${name}_$side
        incr side
    }
}

# keep-outs and core
set keep_outs {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
            [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_outs [list [expr {[microns [$box xMin]] - $row_height}] [expr {[microns [$box yMin]] - $row_height}] \
            [expr {[microns [$box xMax]] + $row_height}] [expr {[microns [$box yMax]] + $row_height}]]
    }
}
set core [$block getCoreArea]
set core_box [list [expr {[microns [$core xMin]] + 2.0}] [expr {[microns [$core yMin]] + $row_height}] \
    [expr {[microns [$core xMax]] - 10.0}] [expr {[microns [$core yMax]] - $row_height}]]

# sinks of the core clock, each group of gated registers under its gate
set mux_inst [$block findInst $core_clock_mux]
set root_net [[$mux_inst findITerm X] getNet]
set sinks [dict create]
set gates {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
        foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$gated isOutputSignal]} {
                dict lappend sinks [$inst getName] $gated
            }
        }
    } else {
        dict lappend sinks free $iterm
    }
}

# leaves
set core_clock_cells {}
set core_clock_nets {}
set leaves {}
set leaf_index 0
dict for {group iterms} $sinks {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set master [[$iterm getInst] getMaster]
        lappend points [list [microns $x] [microns $y] [pin_capacitance [$master getName] [[$iterm getMTerm] getName]] $iterm]
    }
    set most [expr {$group eq "free" ? $core_leaf_load : $core_gated_leaf_load}]
    set master [expr {$group eq "free" ? $core_leaf_cell : $core_gate_cell}]
    foreach cluster [join_small_clusters [leaf_clusters $points $most] $most] {
        lassign [centre $cluster] x y
        lappend leaves [list $x $y [pin_capacitance $master [expr {$group eq "free" ? "A" : "CLK"}]] $leaf_index $group $cluster]
        incr leaf_index
    }
}

# Taps over groups of leaves of equal estimated load: each leaf weighs its input capacitance and
# the wire to its nearest neighbour, so that a tap in a sparse part of the core gets fewer leaves.
set weighted {}
foreach leaf $leaves {
    lassign $leaf x y capacitance
    set nearest ""
    foreach other $leaves {
        set distance [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
        if {$distance > 0.0 && ($nearest eq "" || $distance < $nearest)} {
            set nearest $distance
        }
    }
    if {$nearest eq ""} {
        set nearest 0.0
    }
    set nearest [expr {min($nearest, $core_leaf_spacing_most)}]
    lappend weighted [lreplace $leaf 2 2 [expr {$capacitance + $core_wire_capacitance * $nearest}]]
}
set leaves $weighted

set tap_groups [list $leaves]
for {set level 0} {$level < $core_trunk_levels} {incr level} {
    set next {}
    foreach group $tap_groups {
        lappend next {*}[bisect $group 0.5]
    }
    set tap_groups $next
}
set taps {}
set index 0
foreach group $tap_groups {
    lassign [centre $group] x y
    lappend taps [list $x $y [pin_capacitance $core_tap_cell A] $index]
    incr index
}
set root [trunk_node $taps 0]
arm_lengths $root
set inverters [expr {$core_trunk_levels + ([string match *clkinv* $core_tap_cell] ? 1 : 0)}]
for {set level 0} {$level < $core_trunk_levels} {incr level} {
    set split_level($level) [expr {2.0 * $longest_arm($level) > $core_node_wire_most}]
    set arm_repeaters($level) [expr {max(0, int(ceil($longest_arm($level) / $core_arm_most)) - 1)}]
    incr inverters $arm_repeaters($level)
}

# The spine from the mux to the root: its first inverter beside the mux, the rest spaced evenly,
# and one more where the count of inversions to the sinks would be odd.
lassign [$mux_inst getLocation] mux_x mux_y
set mux_x [expr {[microns $mux_x] + [microns [[$mux_inst getMaster] getWidth]]}]
set mux_y [microns $mux_y]
set spine_length [expr {abs([lindex $root 0] - $mux_x) + abs([lindex $root 1] - $mux_y)}]
set spine_count [expr {max(1, int(ceil($spine_length / $core_arm_most)))}]
if {($inverters + $spine_count) % 2} {
    incr spine_count
}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
    }
}
set spine [new_clock_cell $core_trunk_inverter core_clock_spine_0 [expr {$mux_x + 2.0}] $mux_y $root_net Y]
set spine [repeat_arm $spine [list $mux_x $mux_y] [lrange $root 0 1] [expr {$spine_count - 1}] core_clock_spine]
build_node $root $spine core_clock_trunk

# taps and leaves
set leaves_of_tap [dict create]
foreach group $tap_groups tap $taps {
    lassign $tap x y capacitance index
    set net [new_clock_cell $core_tap_cell core_clock_tap_$index $x $y $tap_inputs($index) [output_pin_of $core_tap_cell]]
    foreach leaf $group {
        lassign $leaf lx ly capacitance leaf_index group_name cluster
        if {$group_name eq "free"} {
            set output [new_clock_cell $core_leaf_cell core_clock_leaf_$leaf_index $lx $ly $net X]
        } else {
            set gate [$block findInst $group_name]
            set output [new_clock_cell $core_gate_cell ${group_name}_copy_$leaf_index $lx $ly $net GCLK]
            set copy [lindex $core_clock_cells end]
            foreach pin {GATE SCE} {
                set enable [[$gate findITerm $pin] getNet]
                if {$enable ne "NULL"} {
                    [$copy findITerm $pin] connect $enable
                }
            }
        }
        foreach point $cluster {
            set iterm [lindex $point 3]
            $iterm disconnect
            $iterm connect $output
        }
    }
}

# the original gates now drive nothing and go
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    if {[$output getITermCount] == 0} {
        odb::dbNet_destroy $output
    }
}

# double spacing on the trunk's wires, whose nets are the spine, trunk and repeaters
create_ndr -name core_clock_trunk -spacing {met3:met4 *2}
foreach net $core_clock_nets {
    if {[string match core_clock_spine* [$net getName]] || [string match core_clock_trunk* [$net getName]]} {
        assign_ndr -ndr core_clock_trunk -net [$net getName]
    }
}

# legal places before the delays are matched
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
estimate_parasitics -placement

match_core_clock_tree

# The tree is finished here, and no repair may change it.
foreach inst $core_clock_cells {
    set_dont_touch [get_cells [$inst getName]]
}
