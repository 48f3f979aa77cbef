# Clock insertion, global skew and path skew of a routed level in one mode at
# one corner, flat across its tiles. Run from the project's root with
# CHECK_LEVEL, CHECK_MODE, CHECK_CORNER, CHECK_NETLIST, CHECK_SPEF and
# CHECK_SDC in the environment, and at the top CHECK_BLOCK_NETLIST and
# CHECK_BLOCK_SPEF; exits 1 on a miss.

proc verdict {text} {
    puts "check-clock: $text"
    exit [string match FAIL* $text]
}

proc note {text} {
    puts "check-clock: $text"
}

# Early and late rise arrival at each sink, sorted by the late one
proc sink_arrivals {pins} {
    set arrivals {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        foreach value [list $early $late] {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                verdict "FAIL no clock arrival at [get_full_name $pin]"
            }
        }
        lappend arrivals [list $early $late [get_full_name $pin]]
    }
    return [lsort -real -index 1 $arrivals]
}

# The register pair whose skew is largest in size at setup or hold checks, as
# the timer reports it with CRPR. Returns a dict of the report's figures.
proc path_skew {clock check} {
    with_output_to_variable text [list report_clock_skew -$check -clock $clock -digits 3]
    set lines [lmap line [split [string trim $text] \n] {string trim $line}]
    if {![llength $lines]} {
        verdict "FAIL no register pair timed on $clock at $check checks"
    }
    set number {-?\d+\.\d+}
    set figures {uncertainty 0.0}
    foreach line $lines {
        if {[regexp "^Clock (\\S+)\$" $line -> name] && $name eq $clock} {
            dict set figures clock $name
        } elseif {[regexp "^($number) (source|target) latency (\\S+) \[v^\]\$" $line -> value end pin]} {
            dict set figures $end $value
            dict set figures ${end}_pin $pin
        } elseif {[regexp "^($number) clock uncertainty\$" $line -> value]} {
            dict set figures uncertainty $value
        } elseif {[regexp "^($number) CRPR\$" $line -> value]} {
            dict set figures crpr $value
        } elseif {[regexp "^($number) $check skew\$" $line -> value]} {
            dict set figures skew $value
        } elseif {![regexp {^-+$} $line]} {
            verdict "FAIL unreadable clock skew report: $line"
        }
    }
    foreach key {clock source target crpr skew} {
        if {![dict exists $figures $key]} {
            verdict "FAIL the $check clock skew report has no $key"
        }
    }

    # The uncertainty is a margin of its own, not skew, and is set to zero
    # before the report
    set sum [expr {[dict get $figures source] + [dict get $figures target] + [dict get $figures crpr]}]
    if {[dict get $figures uncertainty] != 0 || abs($sum - [dict get $figures skew]) > 0.002} {
        verdict "FAIL the $check clock skew report does not add up: $text"
    }
    return $figures
}

if {[catch {
    source flow/platform.tcl
    source flow/flat_design.tcl
    set level $::env(CHECK_LEVEL)
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set clock [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk"}]
    set insertion_limit [dict get {tile 350.0 array_top 600.0} $level]
    set skew_limit 100.0

    # A level without parasitics is checked only when CHECK_SPEF is "none",
    # which the test cases use. A routed level always has them.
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

    # Sinks are the clock pins of flops, latches and SRAMs. Clock gates are
    # nodes of the tree, not sinks.
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if {![llength $pins]} {
        verdict "FAIL no register on $clock"
    }
    set description [format "%s %s %s, %d sinks on %s%s%s" $level $mode $corner [llength $pins] $clock \
        [expr {$blocks ? ", $blocks tiles flat" : ""}] [expr {$spef eq "none" ? ", no parasitics" : ""}]]
    note $description

    # Global skew, from the arrivals without derates. The SDC's derates on
    # single cells (the SRAMs') act beyond the clock pins and move no arrival.
    foreach kind {cell_delay net_delay} {
        set_timing_derate -early 1.0 -$kind
        set_timing_derate -late 1.0 -$kind
    }
    set arrivals [sink_arrivals $pins]
    lassign [lindex $arrivals 0] - first_arrival first_pin
    lassign [lindex $arrivals end] - last_arrival last_pin
    set global_skew [expr {$last_arrival - $first_arrival}]
    note [format "global skew %.1f ps, from %.1f ps at %s to %.1f ps at %s" \
        $global_skew $first_arrival $first_pin $last_arrival $last_pin]

    # The specification's derates, set again after the SDC so that a mode
    # whose SDC lacks them can't pass
    foreach kind {cell_delay net_delay} {
        set_timing_derate -early 0.95 -$kind
        set_timing_derate -late 1.05 -$kind
    }
    set_clock_uncertainty 0 [all_clocks]

    # Clock gate enables are timed against the gate's clock pin near the root,
    # which is no register pair, so those checks are cut for the path skew
    foreach enable {ENA SE} {
        set_disable_timing -from CLK -to $enable [get_lib_cells */ICG*]
    }
    set ::sta_crpr_enabled 1

    set arrivals [sink_arrivals $pins]
    set earliest [lindex [lsort -real -index 0 $arrivals] 0]
    lassign $earliest insertion_low - insertion_low_pin
    lassign [lindex $arrivals end] - insertion_high insertion_high_pin
    set former_skew [expr {$insertion_high - $insertion_low}]
    note [format "insertion with derates %.1f ps (early) at %s to %.1f ps (late) at %s" \
        $insertion_low $insertion_low_pin $insertion_high $insertion_high_pin]

    set path_skews {}
    foreach check {setup hold} {
        set figures [path_skew $clock $check]
        note [format "%s path skew %.1f ps, launch %s at %.1f ps, capture %s at %.1f ps, CRPR %.1f ps" \
            $check [dict get $figures skew] [dict get $figures source_pin] [dict get $figures source] \
            [dict get $figures target_pin] [expr {0.0 - [dict get $figures target]}] [expr {abs([dict get $figures crpr])}]]
        dict set path_skews $check [expr {abs([dict get $figures skew])}]
    }
    note [format "information: latest late less earliest early arrival %.1f ps" $former_skew]

    set misses {}
    if {$insertion_high > $insertion_limit} {
        lappend misses insertion
    }
    if {$global_skew > $skew_limit} {
        lappend misses "global skew"
    }
    if {[dict get $path_skews setup] > $skew_limit || [dict get $path_skews hold] > $skew_limit} {
        lappend misses "path skew"
    }
    set summary [format "%s %s %s: global skew %.1f ps, path skew %.1f ps setup and %.1f ps hold (limit %.0f), insertion %.1f to %.1f ps (limit %.0f), information %.1f ps" \
        $level $mode $corner $global_skew [dict get $path_skews setup] [dict get $path_skews hold] $skew_limit \
        $insertion_low $insertion_high $insertion_limit $former_skew]
    if {[llength $misses]} {
        verdict "FAIL [join $misses {, }] in $summary"
    }
    verdict "PASS $summary"
} message]} {
    verdict "FAIL stopped: $message"
}
