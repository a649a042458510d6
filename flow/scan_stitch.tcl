source [file join [file dirname [info script]] common.tcl]

open_stage $build/place/1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]

set domain_of [clock_domains]

# units of flops that stay together, in serpentine order over bands of the die
set band [dbu 40.0]
proc serpentine {units} {
    global band
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The second stage of a synchronizer follows its first stage in the chain, so that no chain ends
# on a first stage and its output feeds nothing but the next flop.
proc units_of {domain edge} {
    global domain_of
    set taken [dict create]
    set units {}
    dict for {inst where} $domain_of {
        if {$where ne [list $domain $edge] || [dict exists $taken $inst]} {
            continue
        }
        if {[first_stage $inst $domain_of]} {
            set next [second_stage $inst $domain_of]
            if {$next ne "" && ![dict exists $taken $next]} {
                lappend units [list $inst $next]
                dict set taken $inst 1
                dict set taken $next 1
                continue
            }
        }
        lappend units [list $inst]
        dict set taken $inst 1
    }
    return $units
}

# Falling edge flops come first, so that they head the first chain. The sequence is then cut into
# chains of nearly equal length at unit borders.
proc make_chains {domain count} {
    global domain_of
    set units [concat [serpentine [units_of $domain fall]] [serpentine [units_of $domain rise]]]
    set total [llength [concat {*}$units]]
    set chains [lrepeat $count {}]
    set chain 0
    set done 0
    foreach unit $units {
        while {$chain < $count - 1 && $done + [llength $unit] / 2.0 > double($total) * ($chain + 1) / $count} {
            incr chain
        }
        lset chains $chain end+1 $unit
        incr done [llength $unit]
    }

    # a lone first stage at the tail swaps places with the unit before it
    set ordered {}
    foreach units $chains {
        if {[llength $units] > 1 && [first_stage [lindex $units end end] $domain_of]} {
            set units [lreplace $units end-1 end [lindex $units end] [lindex $units end-1]]
        }
        if {[first_stage [lindex $units end end] $domain_of]} {
            error "a chain of $domain ends on the first synchronizer stage [[lindex $units end end] getName]"
        }
        lappend ordered [concat {*}$units]
    }
    return $ordered
}

set chains [concat [make_chains core $core_chains] [make_chains ka 1] [make_chains x 1]]

# stitch, with the synchronizer nets opened for it and kept again after it
set kept {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend kept $net
    }
}
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set report [open $build/place/scan_chains.rpt w]
set index 0
foreach flops $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        set data [$flop findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$flop findITerm Q] getNet]
    }

    # the scan output gets a buffer of its own in place of its tie cell
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set tie [$term getInst]
            $term disconnect
            if {[lsearch -exact [lmap other [$tie getITerms] { expr {[$other isOutputSignal] && [$other getNet] ne "NULL"} }] 1] < 0} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    foreach flop $flops {
        lassign [dict get $domain_of $flop] domain edge
        puts $report [format "%d %s %s %d %s" $index $domain $edge [first_stage $flop $domain_of] [$flop getName]]
    }
    incr index
}
close $report
foreach net $kept {
    $net setDoNotTouch 1
}
global_connect

check_constraints $build/place/check_setup_stitched.rpt
estimate_parasitics -placement
report_clock_slack $build/place/stitched_slack.rpt

save_stage $build/place/2_scan_stitch.odb

