# Setup and hold of the routed top in one mode at one corner, flat across its
# tiles. Run from the project's root with CHECK_MODE, CHECK_CORNER,
# CHECK_NETLIST, CHECK_SPEF, CHECK_SDC, CHECK_BLOCK_NETLIST, CHECK_BLOCK_SPEF
# and CHECK_REPORT in the environment; exits 1 on a miss.

proc verdict {text} {
    puts "flat-timing: $text"
    exit [string match FAIL* $text]
}

# A slack that is not a finite number means that no path was timed
proc finite_slack {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        verdict "FAIL no $what slack ($value)"
    }
    return $value
}

if {[catch {
    source flow/platform.tcl
    source flow/flat_design.tcl
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set sdc $::env(CHECK_SDC)
    if {![file isfile $sdc]} {
        verdict "FAIL missing input $sdc"
    }
    set blocks [read_flat_design array_top $corner $::env(CHECK_NETLIST) $::env(CHECK_SPEF) \
        $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF)]

    # The port budgets count from the mean clock arrival of the built tree,
    # which the SDC finds when it is read
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # The specification's margins are set again after the SDC, so that a mode
    # whose SDC lacks them can't pass. The SDC's derates on single cells stay.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_clock_uncertainty -setup 37 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]

    # Every net with a load must have parasitics, or a stale or wrong file
    # could pass. Drivers without a load or a net (unused full adder outputs)
    # need none. The report lists the drivers of each kind one space in, and
    # under a partly annotated driver its loads further in.
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set drivers {unannotated {} partial {}}
    set counts {}
    set kind ""
    foreach line [split [string trim $text \n] \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
            set kind [expr {$partly eq "" ? "unannotated" : "partial"}]
            dict set counts $kind $count
        } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
            dict lappend drivers $kind $name
        } elseif {$kind ne "partial" || ![regexp {^  +\S+$} $line]} {
            verdict "FAIL unreadable parasitics report: $line"
        }
    }
    foreach kind {unannotated partial} {
        if {![dict exists $counts $kind] || [dict get $counts $kind] != [llength [dict get $drivers $kind]]} {
            verdict "FAIL the parasitics report has no count of $kind drivers that fits its list"
        }
    }
    set bare {}
    foreach name [dict get $drivers unannotated] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} {
                continue
            }
        } else {
            set net [get_nets -quiet $name]
        }
        if {[llength $net] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend bare $name
        }
    }
    set partial [dict get $drivers partial]

    set setup [finite_slack [worst_slack -max] setup]
    set setup_total [finite_slack [total_negative_slack -max] setup]
    set hold [finite_slack [worst_slack -min] hold]
    set hold_total [finite_slack [total_negative_slack -min] hold]

    # Endpoints without a check. The timer also lists the first stage of each
    # reset synchronizer, whose only bound is the SDC's set_max_delay from the
    # asynchronous reset pin, so an endpoint that has a finite setup slack all
    # the same is counted apart. A name that can't be found counts as
    # unconstrained.
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set lines [split [string trim $text] \n]
    set listed 0
    if {[llength $lines] && ![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> listed]} {
        verdict "FAIL unreadable endpoint check: [lindex $lines 0]"
    }
    set names [lmap line [lrange $lines 1 end] {string trim $line}]
    if {[llength $names] != $listed} {
        verdict "FAIL the endpoint check lists [llength $names] names for $listed endpoints"
    }
    set unconstrained {}
    set bounded {}
    foreach name $names {
        set slack INF
        foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
            set found [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
            if {[llength $found] == 1} {
                set slack [get_property $found slack_max]
                break
            }
        }
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend bounded $name
        } else {
            lappend unconstrained $name
        }
    }

    # Worst paths and the unconstrained endpoints, for the run's record
    set report $::env(CHECK_REPORT)
    file mkdir [file dirname $report]
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
    report_checks -path_delay min -group_path_count 5 >> $report
    set list [open $report a]
    puts $list "\nUnconstrained endpoints: [llength $unconstrained]"
    foreach name $unconstrained {
        puts $list "  $name"
    }
    puts $list "\nEndpoints timed only by a path exception: [llength $bounded]"
    foreach name $bounded {
        puts $list "  $name"
    }
    puts $list "\nDrivers of loaded nets without parasitics: [llength $bare]"
    foreach name $bare {
        puts $list "  $name"
    }
    puts $list "\nDrivers of partly annotated nets: [llength $partial]"
    foreach name $partial {
        puts $list "  $name"
    }
    close $list

    set misses {}
    if {$setup < 0} {
        lappend misses setup
    }
    if {$hold < 0} {
        lappend misses hold
    }
    if {[llength $unconstrained]} {
        lappend misses unconstrained
    }
    if {[llength $bare] || [llength $partial]} {
        lappend misses parasitics
    }
    set summary [format "%s %s, %d tiles flat: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d unconstrained endpoints (%d more timed only by an exception), %d loaded nets without parasitics, %d partly annotated" \
        $mode $corner $blocks $setup $setup_total $hold $hold_total [llength $unconstrained] [llength $bounded] [llength $bare] [llength $partial]]
    if {[llength $misses]} {
        verdict "FAIL [join $misses {, }] in $summary"
    }
    verdict "PASS $summary"
} message]} {
    verdict "FAIL stopped: $message"
}
