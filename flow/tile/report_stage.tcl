# Slack, clock and cell figures of a back-end stage, as one line and a paths report

proc report_stage {stage} {
    set block [ord::get_db_block]
    file mkdir $::build/reports

    set setup [worst_slack -max -corner slow]
    set setup_total [total_negative_slack -max]
    set hold [worst_slack -min]
    set hold_total [total_negative_slack -min]

    # Latency and skew at the registers, from the rising edge's lines
    set latency {}
    foreach corner {slow fast} {
        with_output_to_variable text [list report_clock_latency -corner $corner]
        if {![regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $text -> early late skew]} {
            error "$stage: no clock latency at the $corner corner"
        }
        dict set latency $corner [list $early $late $skew]
    }

    set cells 0
    set area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }

    lassign [dict get $latency slow] early late skew
    puts [format "%s: setup %.1f ps at SS (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage $setup $setup_total $hold $hold_total]
    # The spread is the timer's latest less earliest derated arrival. The
    # specification's global and path skew are measured by make check-clock.
    puts [format "%s: clock latency %.1f to %.1f ps at SS, spread %.1f ps; at FF spread %.1f ps (derated arrivals, for information)" \
        $stage $early $late $skew [lindex [dict get $latency fast] 2]]
    puts [format "%s: %d cells, %.1f um2, SLVT %.1f%%" $stage $cells $area [expr {100.0 * $slvt / $cells}]]

    set paths $::build/reports/${stage}_paths.txt
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $paths
    report_checks -path_delay min -corner fast -group_path_count 5 >> $paths
    report_checks -path_delay min -corner slow -group_path_count 5 >> $paths
    report_clock_latency -corner slow >> $paths
    report_clock_latency -corner fast >> $paths
}
