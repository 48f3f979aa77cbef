# Clock insertion and skew at every register of a routed level, flat across
# its tiles. Run by openroad from the project's root with CHECK_LEVEL,
# CHECK_NETLIST, CHECK_SPEF, CHECK_SDC and CHECK_CORNER in the environment,
# and at the top CHECK_BLOCK_NETLIST and CHECK_BLOCK_SPEF; exits 1 on a miss.

proc verdict {text} {
    puts "check-clock: $text"
    exit [string match FAIL* $text]
}

if {[catch {
    source flow/platform.tcl
    source flow/flat_design.tcl
    set level $::env(CHECK_LEVEL)
    set corner $::env(CHECK_CORNER)
    set clock [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk"}]
    set latency_limit [dict get {tile 350.0 array_top 600.0} $level]
    set skew_limit 100.0

    # A level without parasitics is checked only when CHECK_SPEF is "none",
    # which the test case uses. A routed level always has them.
    set spef $::env(CHECK_SPEF)
    set sdc $::env(CHECK_SDC)
    if {![file isfile $sdc]} {
        verdict "FAIL missing input $sdc"
    }
    if {$level eq "array_top"} {
        set blocks [read_flat_design $level $corner $::env(CHECK_NETLIST) $spef $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF)]
    } else {
        set blocks [read_flat_design $level $corner $::env(CHECK_NETLIST) $spef]
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Arrival of the rising edge at every register's clock pin, with the
    # SDC's derates: early for the lowest, late for the highest
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if {![llength $pins]} {
        verdict "FAIL no register on $clock"
    }
    set lowest 1e9
    set highest -1e9
    set late_lowest 1e9
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6 || $early < -1e6} {
            verdict "FAIL no clock arrival at [get_full_name $pin]"
        }
        if {$early < $lowest} {
            set lowest $early
            set first [get_full_name $pin]
        }
        if {$late > $highest} {
            set highest $late
            set last [get_full_name $pin]
        }
        set late_lowest [expr {min($late_lowest, $late)}]
    }
    set skew [expr {$highest - $lowest}]

    puts [format "check-clock: %s at %s, %d registers on %s%s" $level $corner [llength $pins] $clock \
        [expr {$blocks ? ", $blocks tiles flat" : ""}]]
    puts [format "check-clock: earliest %.1f ps at %s" $lowest $first]
    puts [format "check-clock: latest %.1f ps at %s" $highest $last]
    puts [format "check-clock: late arrivals alone spread over %.1f ps" [expr {$highest - $late_lowest}]]
    set summary [format "latency %.1f to %.1f ps (limit %.0f), skew %.1f ps with derates (limit %.0f), %s%s" \
        $lowest $highest $latency_limit $skew $skew_limit $corner [expr {$spef eq "none" ? ", no parasitics" : ""}]]
    if {$highest > $latency_limit || $skew > $skew_limit} {
        verdict "FAIL $summary"
    }
    verdict "PASS $summary"
} message]} {
    verdict "FAIL stopped: $message"
}
