# Array top ECO on the routed database: setup and hold repair on extracted
# parasitics, with only the changed nets and those that cross a pin stub of
# their own routed again

source flow/common.tcl
source flow/array_top.tcl
source flow/array_top/backend.tcl
source flow/pin_stubs.tcl
load_backend $build/balance.odb

# Parasitics of sign-off's own extraction where a run on this routing has left
# them, else ours
set signoff_spef build/signoff/$design/parasitics
if {[file exists $signoff_spef/SS.spef] && [file exists $signoff_spef/FF.spef]
        && [file mtime $signoff_spef/SS.spef] > [file mtime $build/balance.odb]} {
    read_spef -corner slow $signoff_spef/SS.spef
    read_spef -corner fast $signoff_spef/FF.spef
    puts "eco: parasitics from $signoff_spef"
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    puts "eco: parasitics from the routed database"
}
report_stage routed

set block [ord::get_db_block]
set stage_start [clock seconds]

# Where each net's pins stand, so that the nets the repair touches can be found
proc pin_places {} {
    set places {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}
set before [pin_places]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Only ends that fail are repaired, since every padded net is routed again
global_route -start_incremental
repair_design
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 5
}
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 5
}

# Cells that the repair left alone stay put during legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose pins changed or moved go, so that the router
# joins them again
set changed 0
dict for {name pins} [pin_places] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental

# The tile's pin stub repair (flow/tile/eco.tcl) applies here too, since the
# top's router also reaches pins on M1. Here M1 is blocked on the outer side
# of every stub of a crossed pin, because with only the crossed stub blocked
# a pin with two stubs (NAND3x1 A and B) has its net cross the other one in
# the next round.
set drc_report $build/reports/eco_drc.rpt
set guarded {}
lassign [block_crossed_stubs $block eco pin $guarded] blockages stub_nets guarded

if {$changed + $stub_nets > 0} {
    set antennas [check_antennas]
    if {$antennas > 0} {
        repair_antennas -ratio_margin 10
    }
    detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M7
}

# Markers of this stage's last detailed route, three items each (the match,
# then x and y in um). The router writes some boxes with spaces inside the
# parentheses and some without.
proc route_markers {report start} {
    if {![file exists $report] || [file mtime $report] < $start} {
        return {}
    }
    set channel [open $report]
    set markers [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} [read $channel]]
    close $channel
    return $markers
}

# At most nine more rounds, while a stub is crossed or a marker is left. A
# route can cross a stub anew on its way round another one's blockage. A
# marker can be a net left open where the pins around it take every track, so
# the wires of every net with a pin within 1.5 um of it are taken up and
# routed again, which lets the router reorder that spot. Every pin crossed
# in an earlier round stays guarded, so those routes cannot cross it again.
# A crossing that remains after the last round stops the stage.
for {set round 2} {$round <= 10} {incr round} {
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    set blockages {}
    set markers [route_markers $drc_report $stage_start]
    if {![llength $markers] && ![llength [crossed_stubs $block]]} break
    puts "eco: repair round $round"

    if {[llength $markers]} {
        global_route -start_incremental
        set reach 1.5
        set dbu [$block getDbUnitsPerMicron]
        set nets {}
        foreach {match x y} $markers {
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set margin [expr {round($reach * $dbu)}]
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {[$box xMax] < $x - $margin || [$box xMin] > $x + $margin
                        || [$box yMax] < $y - $margin || [$box yMin] > $y + $margin} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                    dict set nets [$net getName] $net
                }
            }
        }
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco: [expr {[llength $markers] / 3}] markers left, [dict size $nets] nets around them routed again"
        global_route -end_incremental
    }

    lassign [block_crossed_stubs $block eco pin $guarded] blockages stub_nets guarded
    detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M7
}

puts "eco: [expr {[llength [route_markers $drc_report $stage_start]] / 3}] router DRC markers left"
release_stubs $block $blockages eco

save_stage eco

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco
