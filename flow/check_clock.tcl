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
    set level $::env(CHECK_LEVEL)
    set corner $::env(CHECK_CORNER)
    set clock [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk"}]
    set latency_limit [dict get {tile 350.0 array_top 600.0} $level]
    set skew_limit 100.0

    # Inputs. A level without parasitics is checked only when CHECK_SPEF is
    # "none", which the test case uses; a routed level always has them.
    set inputs [list $::env(CHECK_NETLIST) $::env(CHECK_SDC)]
    set spef $::env(CHECK_SPEF)
    if {$spef ne "none"} {
        lappend inputs $spef
    }
    set block_netlist ""
    if {$level eq "array_top"} {
        set block_netlist $::env(CHECK_BLOCK_NETLIST)
        set block_spef $::env(CHECK_BLOCK_SPEF)
        lappend inputs $block_netlist $block_spef
    }
    foreach path $inputs {
        if {![file isfile $path]} {
            verdict "FAIL missing input $path"
        }
    }

    # One corner a session, so that every arrival below is that corner's
    set libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
    if {$level eq "array_top"} {
        source flow/array_top.tcl
        lappend libs {*}$macro_libs
    }
    foreach lib $libs {
        read_liberty $lib
    }

    # Flat: the top's netlist with each tile as its own netlist and parasitics
    read_verilog $::env(CHECK_NETLIST)
    if {$block_netlist ne ""} {
        read_verilog $block_netlist
    }
    link_design $level
    if {$spef ne "none"} {
        read_spef $spef
    }
    set blocks 0
    if {$block_netlist ne ""} {
        foreach inst [get_cells * -filter "ref_name == tile"] {
            read_spef -path [get_full_name $inst] $block_spef
            incr blocks
        }
        if {$blocks != 8} {
            verdict "FAIL $blocks tiles in the top's netlist, not 8"
        }
    }
    read_sdc $::env(CHECK_SDC)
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
