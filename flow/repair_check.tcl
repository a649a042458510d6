source [file join [file dirname [info script]] settings.tcl]

# One mode and one corner in each session, set up as sign-off times a layout: the DEF of the
# database with the kit's own macro views and their 0.04 ns limit, the parasitics read before the
# constraints and again after them, propagated clocks and on-chip variation. The two modes cannot
# share a session, because the port budgets of the second would then find clocks of the first.
set mode $::env(MODE)
set corner $::env(CORNER)
set folder $::env(REPAIR_CHECK)
set spef $folder/${design}_$corner.spef
if {![file exists $spef]} {
    error "no parasitics of the $corner corner at $spef"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $folder/$design.def

set library [dict get [list slow $slow_lib fast $fast_lib] $corner]
read_liberty $library
foreach macro [list $big_sram $small_sram] {
    read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_spef $spef

set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

# Reports in ns and fF, as sign-off writes them. The constraints were read in their own units
# before this.
set_cmd_units -time ns -capacitance fF

# The instance pin or port of a name as the timer prints it. The DEF keeps the brackets of an
# instance name escaped, and the timer prints them bare.
proc find_term {name} {
    set block [ord::get_db_block]
    set at [string last / $name]
    if {$at < 0} {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            set term [$block findBTerm [string map {[ \\[ ] \\]} $name]]
        }
    } else {
        set inst_name [string range $name 0 [expr {$at - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$at + 1}] end]]}]
    }
    if {$term eq "NULL"} {
        error "the timer names $name, which the layout does not hold"
    }
    return $term
}

proc has_loads {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return 1
        }
    }
    expr {[llength [$net getBTerms]] > 0}
}

proc diodes_on {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}

set stem $folder/${mode}_$corner
set report [open $stem.rpt w]
puts $report "session $mode $corner [string map {sky130_fd_sc_hd__ {} .lib {}} [file tail $library]] $::env(DATABASE)"

# A driver without parasitics is allowed only where its net reaches no load, as on the unused
# macro outputs and carry outputs.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial ""
set group ""
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count partly]} {
        set group [expr {$partly eq "" ? "none" : "partial"}]
        if {$partly ne ""} {
            set partial $count
        }
    } elseif {$group eq "none" && $name ne ""} {
        set net [[find_term $name] getNet]
        if {$net ne "NULL" && [has_loads $net]} {
            incr unannotated
        }
    }
}
if {$partial eq ""} {
    error "report_parasitic_annotation gave no count of partially annotated drivers: $text"
}
puts $report "parasitics unannotated $unannotated partial $partial"

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
                puts $report "macro_pin [$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
}

# Sign-off judges the worst row of each limit and every violator. The worst 500 rows are kept, so
# that the worst pin is still among them once the listed macro pins are held to the constraints'
# limit in place of the kit's 0.04 ns.
write_sdc -no_timestamp -digits 6 $stem.sdc
set limits ${stem}_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -max_count 500 -digits 6 -no_line_splits > $limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 6 -no_line_splits >> $limits

set file [open $limits]
set pins [dict create]
while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s.*\((MET|VIOLATED)\)\s*$} $line -> pin]} {
        dict set pins $pin 1
    }
}
close $file
foreach pin [dict keys $pins] {
    set term [find_term $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        error "$pin is reported against a limit but has no net"
    }
    set macro [expr {[string first / $pin] >= 0 && [[[$term getInst] getMaster] isBlock]}]
    puts $report "pin $pin [$net getName] $macro [diodes_on $net]"
}

# worst slack of every kind of check on each side, with the number of ends that miss
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000]
    set worst ""
    set failing 0
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_end $end
        }
    }
    if {$worst eq ""} {
        puts $report "$check none"
        continue
    }
    set role [string map {" " _} [$worst_end check_role]]
    puts $report [format "%s %.6f %d %d %.6f %s %s %s" $check $worst [llength $ends] $failing $total $role \
        [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]]]
}
puts $report end
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > ${stem}_hold.rpt
