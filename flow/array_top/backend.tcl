# Loading and reports shared by the top's back-end stages

# A stage's database with the SS libraries for setup and the FF ones for
# hold, the tiles' timing views of each corner among them, and the SDC read
# as for a built tree unless the stage builds it
proc load_backend {odb {tree_built 1}} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat [kit_libs [dict get {slow SS fast FF} $corner]] $::macro_libs [dict get $::tile_libs $corner]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $odb
    if {[info exists ::env(LAYOUT_SETTINGS)]} {
        source $::env(LAYOUT_SETTINGS)
    }
    set ::clock_tree_built $tree_built
    read_constraints $::func_sdc
    source $::rc_script
    set_dont_use $::dont_use
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    file mkdir $::build/reports
}

# Earliest and latest arrival and skew of a clock at a corner, from the
# timer's own latency report. The tiles' registers count with the clock tree
# delay inside the tile that their timing views give.
proc clock_figures {clock corner} {
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -corner $corner]
    if {![regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $text -> early late skew]} {
        error "no latency of $clock at the $corner corner"
    }
    return [list $early $late $skew]
}

proc report_stage {stage} {
    set block [ord::get_db_block]
    file mkdir $::build/reports

    set setup [worst_slack -max -corner slow]
    set setup_total [total_negative_slack -max]
    set hold [worst_slack -min]
    set hold_total [total_negative_slack -min]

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

    puts [format "%s: setup %.1f ps at SS (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage $setup $setup_total $hold $hold_total]
    # The spread below is the timer's latest less earliest derated arrival
    # over all registers, tile registers included. The specification's global
    # and path skew are measured by make check-clock-top.
    foreach clock {clk rp_clk} {
        lassign [clock_figures $clock slow] early late skew
        set fast_skew [lindex [clock_figures $clock fast] 2]
        puts [format "%s: %s latency %.1f to %.1f ps at SS, spread %.1f ps; at FF spread %.1f ps (derated arrivals, for information)" \
            $stage $clock $early $late $skew $fast_skew]
    }
    puts [format "%s: %d cells, %.1f um2, SLVT %.1f%%" $stage $cells $area [expr {100.0 * $slvt / $cells}]]

    set paths $::build/reports/${stage}_paths.txt
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $paths
    report_checks -path_delay min -corner fast -group_path_count 5 >> $paths
    report_checks -path_delay min -corner slow -group_path_count 5 >> $paths
    report_clock_latency -include_internal_latency -corner slow >> $paths
    report_clock_latency -include_internal_latency -corner fast >> $paths
}

# Clock insertion inside a tile at the slew on its clk pin, from the tile's
# timing view (a min_clock_tree_path or max_clock_tree_path table)
proc view_insertion {view type slew} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
    if {![regexp $pattern $view -> template values]} {
        error "no $type in the tile's view"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
    if {![regexp $pattern $view -> index]} {
        error "no table $template in the tile's view"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
