# early and late arrival of each clock edge at a pin, over both transitions
proc edge_arrivals {pin corner} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set arrivals [dict create]
    foreach line [split [string trim $text] \n] {
        set pattern {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$}
        if {![regexp $pattern [string trim $line] -> clock edge rise_early rise_late fall_early fall_late]} {
            error "unexpected arrival line at [get_full_name $pin]: $line"
        }
        set key [list $clock [expr {$edge eq "^" ? "rise" : "fall"}]]
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
            if {$early eq "---" && $late eq "---"} {
                continue
            }
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "unexpected arrival line at [get_full_name $pin]: $line"
            }
            if {[dict exists $arrivals $key]} {
                lassign [dict get $arrivals $key] least most
                set early [expr {min($early, $least)}]
                set late [expr {max($late, $most)}]
            }
            dict set arrivals $key [list $early $late]
        }
    }
    return $arrivals
}

# Early and late arrival at a pin of what a clock edge starts, counted from that edge. The clocks
# keep the default waveform, so a falling edge leaves the port at half the period.
proc edge_arrival {pin corner clock edge} {
    set arrivals [edge_arrivals $pin $corner]
    if {![dict exists $arrivals [list $clock $edge]]} {
        error "no arrival from the $edge edge of $clock at [get_full_name $pin] at the $corner corner"
    }
    set offset [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
    lmap arrival [dict get $arrivals [list $clock $edge]] { expr {$arrival - $offset} }
}
