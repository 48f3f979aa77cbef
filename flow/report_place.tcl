# Placement reports, and the conditions on which the flow stops: an
# unconstrained endpoint, an unconnected supply or an illegal macro

file mkdir $build/reports
set block [ord::get_db_block]

# Slack, with the worst path of each pair of units among the ends within a
# tenth of the period
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build/reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 >> $build/reports/place_paths.txt

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} {
        return port
    }
    return top
}
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 125] {
    set key "[unit_of [$path startpoint]] -> [unit_of [$path pin]]"
    if {![dict exists $worst $key]} {
        dict set worst $key [list [$path slack] [get_full_name [$path startpoint]] [get_full_name [$path pin]] 1]
    } else {
        dict set worst $key 3 [expr {[lindex [dict get $worst $key] 3] + 1}]
    }
}
set lines [list [format "%-32s %9s %6s  %s" "units" "slack_ps" "ends" "worst path"]]
foreach {key entry} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $entry slack from to count
    lappend lines [format "%-32s %9.1f %6d  %s -> %s" $key [sta::time_sta_ui $slack] $count $from $to]
}
set table [open $build/reports/place_units.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]

# Area, utilization and threshold mix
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
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / 1e6}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - [$box getDX] * [$box getDY] / 1e6}]
    }
}
puts [format "place: %d cells, %.1f um2, utilization %.1f%% of the core beside macros, SLVT %.1f%%" \
    $cells $area [expr {100 * $area / $free_area}] [expr {100.0 * $slvt / $cells}]]

# Stops
check_setup -verbose -unconstrained_endpoints > $build/reports/place_unconstrained.txt

# The check also lists ends that a set_max_delay from an asynchronous pin
# bounds, as at a reset synchronizer's first stage, so those are struck off
set report [open $build/reports/place_unconstrained.txt]
set unbounded {}
foreach line [lrange [split [read $report] \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pins [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if {![llength $pins] || ![llength [find_timing_paths -path_delay max -to $pins]]} {
        lappend unbounded $name
    }
}
close $report
set report [open $build/reports/place_unconstrained.txt w]
puts -nonewline $report [join $unbounded \n]
close $report
if {[llength $unbounded]} {
    if {$macros_timed} {
        error "place: unconstrained endpoints, see $build/reports/place_unconstrained.txt"
    }
    puts "place: unconstrained endpoints behind macros without timing views, see $build/reports/place_unconstrained.txt"
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: [$inst getName] has [[$iterm getMTerm] getName] unconnected"
        }
    }
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "place: macro [$inst getName] is not fixed inside the core"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
