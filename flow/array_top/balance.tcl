# Array top clock balance on the routed database. The tree builder balances
# on estimated wires and takes a clock gate's pin for a register, so the
# branches behind gates, the SRAMs and the tiles meet the routed wires
# differently: on the first top with gated bank arbiters (run gating_1) the
# routed arrivals of the top's sinks spread from 437.9 to 521.0 ps at SS
# without derates, and path skew missed its limit. Each round here reads the
# routed arrivals at SS without derates, moves whole branches of the top
# into a window around the tiles' registers, routes the changed nets again
# and extracts.
#
# A branch is the part of the tree behind one buffer or gate, or an SRAM's
# clock pin. Tried from the root down on branches that lie wholly outside the
# window and are no wider than it:
#   resize  the branch's own buffer or gate takes the size, of the same kind
#           and threshold voltage, that the timer finds puts its registers
#           most inside the window; made at once, so that the trials after it
#           read its effect
#   pad     a BUFx4 ahead of a branch that is early, by the delay that pads
#           came to in the round before, where that brings it inside
# A branch that takes the clock from the input of the buffer above it (a
# raise) was tried too: the nets up the tree are long and near their slew
# limit, every added load made its other branches later, and the rounds
# drifted apart. Tiles and single registers are not moved.

source flow/common.tcl
source flow/array_top.tcl
source flow/array_top/backend.tcl
load_backend $build/route.odb

set block [ord::get_db_block]
set rounds 5
# The window for the top's sinks ends at the tiles' latest register by their
# views. Its width leaves the derates (5% each way on some 480 ps), the gap of
# about 15 ps between a register's early and late arrival and the CRPR of a
# pair within the path skew limit of 100 ps. A window of 40 ps, 6 ps after
# the tiles, left the request receivers of bank 5 beyond reach of any size.
# One that ended 8 ps after the tiles closed, but put bank 3's and bank 6's
# stream registers at 492 ps, and their pairs with the N link registers of
# tiles 3 and 6, which take the clock some 70 ps earlier, missed the path
# skew limit by 0.7 ps setup and 3.9 ps hold at SS.
set window_over 0.0
set window_width 46.0
set pad_cell BUFx4_ASAP7_75t_R

unset_timing_derate
set channel [open $tile_views/tile_slow.lib]
set tile_view [read $channel]
close $channel

proc is_buffer {cell} {
    return [get_property [get_lib_cells -of_objects $cell] is_buffer]
}
proc is_gate {cell} {
    return [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]
}

# The tree below the clock port: for each node (the input pin of a buffer or
# gate, or a sink pin) its children, and each sink's late arrival range
proc read_tree {} {
    global tile_view tile_cell
    set ::children [dict create]
    set ::sink_range [dict create]
    set root_net [get_nets -of_objects [get_ports clk]]
    set ::roots {}
    foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
        lappend ::roots [get_full_name $pin]
    }
    set queue $::roots
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set pin [get_pins $name]
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[get_property $pin name] in {A CLK} && ([is_buffer $cell] || [is_gate $cell])} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set kids {}
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                lappend kids [get_full_name $load]
            }
            dict set ::children $name $kids
            lappend queue {*}$kids
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$ref eq $tile_cell} {
            set slew [get_property $pin slew_max_rise]
            dict set ::sink_range $name [list \
                [expr {$arrival + [view_insertion $tile_view min_clock_tree_path $slew]}] \
                [expr {$arrival + [view_insertion $tile_view max_clock_tree_path $slew]}] tile]
        } else {
            dict set ::sink_range $name [list $arrival $arrival top]
        }
    }
}

# Sinks below a node, and their range
proc node_sinks {node} {
    if {![dict exists $::children $node]} {
        return [list $node]
    }
    set sinks {}
    foreach kid [dict get $::children $node] {
        lappend sinks {*}[node_sinks $kid]
    }
    return $sinks
}
proc sinks_range {sinks} {
    set low 1e9
    set high -1e9
    set tiles 0
    foreach sink $sinks {
        if {[dict exists $::sink_range $sink]} {
            lassign [dict get $::sink_range $sink] a b kind
        } else {
            set pin [get_pins $sink]
            set a [get_property $pin arrival_max_rise]
            set b $a
            set kind top
        }
        set low [expr {min($low, $a)}]
        set high [expr {max($high, $b)}]
        if {$kind eq "tile"} {
            incr tiles
        }
    }
    return [list $low $high $tiles]
}
# Live arrivals of top sinks, for trials in the timer
proc live_range {sinks} {
    set low 1e9
    set high -1e9
    foreach sink $sinks {
        set arrival [get_property [get_pins $sink] arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

# How far a range lies outside the window
proc excess {low high} {
    return [expr {max(0.0, $::window_low - $low, $high - $::window_high)}]
}

# Sizes that a buffer or gate may take: the same kind and threshold voltage
proc sizes_of {cell} {
    set name [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^(BUF|ICG)x[0-9]+f?_ASAP7_75t_(\w+)$} $name -> kind flavor]} {
        return {}
    }
    set names [dict get {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} ICG {1 2 3 4 5}} $kind]
    set sizes {}
    foreach size $names {
        set master [[ord::get_db] findMaster ${kind}x${size}_ASAP7_75t_$flavor]
        if {$master ne "NULL"} {
            lappend sizes [$master getName]
        }
    }
    return $sizes
}

# The size of the node's own cell that puts its top sinks most inside the
# window, tried in the timer. Returns the size and the excess it leaves.
proc best_size {cell sinks} {
    set original [get_property [get_lib_cells -of_objects $cell] name]
    set inst [sta::sta_to_db_inst $cell]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    lassign [live_range $sinks] low high
    set best [list $original [excess $low $high]]
    foreach size [sizes_of $cell] {
        if {$size eq $original} continue
        replace_cell $cell $size
        lassign [live_range $sinks] low high
        set left [excess $low $high]
        if {$left < [lindex $best 1] - 1.0} {
            set best [list $size $left]
        }
    }
    replace_cell $cell $original
    $inst setDoNotTouch $kept
    return $best
}

# Moves on one node, from the root down. Pads change the wires, which the
# timer reads only after the next extraction, so they are collected, one onto
# any net in a round, and made after the walk.
proc plan_node {node} {
    set sinks [node_sinks $node]
    lassign [sinks_range $sinks] low high tiles
    set outside [excess $low $high]
    if {$outside <= 0.5} {
        return
    }
    set width [expr {$high - $low}]
    set fits [expr {!$tiles && $width <= $::window_high - $::window_low}]
    set pin [get_pins $node]
    set cell [get_cells -of_objects $pin]
    set is_node [dict exists $::children $node]
    set is_macro [expr {!$is_node && [string match fakeram* [get_property $cell ref_name]]}]

    if {$fits && ($is_node || $is_macro)} {
        if {$is_node} {
            lassign [best_size $cell $sinks] size left
            if {$left < $outside - 1.0 && $size ne [get_property [get_lib_cells -of_objects $cell] name]} {
                lappend ::moves [list resize $node $size $outside $left]
                set_size $cell $size
                foreach sink $sinks {
                    if {[lindex [dict get $::sink_range $sink] 2] eq "top"} {
                        set arrival [get_property [get_pins $sink] arrival_max_rise]
                        dict set ::sink_range $sink [list $arrival $arrival top]
                    }
                }
                lassign [sinks_range $sinks] low high tiles
                set outside [excess $low $high]
                if {$outside <= 0.5} {
                    return
                }
            }
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {$low < $::window_low} {
            set shift $::pad_delay
            set left [excess [expr {$low + $shift}] [expr {$high + $shift}]]
            if {$left <= 2.0 && ![dict exists $::touched $net]} {
                lappend ::moves [list pad $node $::pad_cell $outside $left]
                dict set ::touched $net 1
                return
            }
        }
    }
    if {$is_node} {
        foreach kid [dict get $::children $node] {
            plan_node $kid
        }
    } elseif {[lindex [dict get $::sink_range $node] 2] eq "top"} {
        lappend ::unmoved [list $node $low $high]
    }
}

# A new size, also for a cell that an earlier stage keeps
proc set_size {cell size} {
    set inst [sta::sta_to_db_inst $cell]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell $size
    $inst setDoNotTouch $kept
}

# The window: the tiles' registers, by the tile's view at the slew on each
# tile's clock pin
proc tile_window {} {
    set low 1e9
    set high -1e9
    dict for {sink range} $::sink_range {
        lassign $range a b kind
        if {$kind eq "tile"} {
            set low [expr {min($low, $a)}]
            set high [expr {max($high, $b)}]
        }
    }
    return [list $low $high]
}

proc top_spread {} {
    set low 1e9
    set high -1e9
    set outside 0
    dict for {sink range} $::sink_range {
        lassign $range a b kind
        if {$kind ne "top"} continue
        if {$a < $low} {
            set ::earliest $sink
        }
        if {$b > $high} {
            set ::latest $sink
        }
        set low [expr {min($low, $a)}]
        set high [expr {max($high, $b)}]
        if {[excess $a $b] > 0.5} {
            incr outside
        }
    }
    return [list $low $high $outside]
}

# Where each net's pins stand, so that the nets a round touched can be found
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

# Markers of a detailed route begun at start, three items each (the match,
# then x and y in um), as the ECO reads them
proc route_markers {report start} {
    if {![file exists $report] || [file mtime $report] < $start} {
        return {}
    }
    set channel [open $report]
    set markers [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} [read $channel]]
    close $channel
    return $markers
}

# The signal nets with a pin within 1.5 um of a marker lose their wires, so
# that the router can reorder that spot for the clock net there
proc free_markers {markers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round(1.5 * $dbu)}]
    set nets {}
    foreach {match x y} $markers {
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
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
    return [dict size $nets]
}

set drc_report $build/reports/balance_drc.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set pad_delay 40.0
set all_pads {}
for {set round 1} {1} {incr round} {
    unset_timing_derate
    read_tree
    set all_pads [lmap inst [$block getInsts] {
        if {![string match clk_pad* [$inst getName]]} continue
        $inst getName
    }]
    if {[llength $all_pads]} {
        set total 0.0
        foreach pad $all_pads {
            set total [expr {$total + [get_property [get_pins $pad/Y] arrival_max_rise] - [get_property [get_pins $pad/A] arrival_max_rise]}]
        }
        set pad_delay [expr {$total / [llength $all_pads]}]
    }
    lassign [tile_window] tile_low tile_high
    set window_high [expr {$tile_high + $window_over}]
    set window_low [expr {$window_high - $window_width}]
    lassign [top_spread] top_low top_high outside
    puts [format "balance: round %d, tiles' registers at %.1f to %.1f ps, window %.1f to %.1f ps, top sinks at %.1f to %.1f ps, %d outside" \
        $round $tile_low $tile_high $window_low $window_high $top_low $top_high $outside]
    puts [format "balance: earliest %s, latest %s, pads delay %.1f ps" $earliest $latest $pad_delay]
    if {!$outside || $round > $rounds} break

    set moves {}
    set unmoved {}
    set touched [dict create]
    set before [pin_places]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    foreach root $roots {
        plan_node $root
    }
    if {![llength $moves]} {
        global_route -end_incremental
        puts "balance: no move left"
        break
    }

    set counts {resize 0 pad 0}
    foreach move $moves {
        lassign $move kind node target outside left
        dict incr counts $kind
        puts [format "balance:   %s %s %s (%.1f ps outside, %.1f planned)" $kind $node $target $outside $left]
        set pin [get_pins $node]
        set cell [get_cells -of_objects $pin]
        switch $kind {
            resize {
                # made during the walk
            }
            pad {
                set inst [sta::sta_to_db_inst $cell]
                set kept [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                insert_buffer -buffer_cell $target -load_pins [list $pin] -buffer_name clk_pad -net_name clk_pad
                $inst setDoNotTouch $kept
            }
        }
    }
    puts [format "balance: round %d, %d resized, %d padded, %d top sinks outside that no move reaches" \
        $round [dict get $counts resize] [dict get $counts pad] [llength $unmoved]]

    # New and resized cells are legalized with the rest held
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
    global_route -end_incremental
    set route_start [clock seconds]
    detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M7
    puts "balance: round $round, $changed nets routed again"

    # A route that leaves markers can leave a clock net open, and the open
    # net's extraction moves the next round's arrivals by tens of ps: on the
    # first build with bist_hold, round 2 left 7 opens, and round 3 read the
    # tiles' registers 29 ps early, and its moves put a data SRAM's clock
    # 155 ps after the window.
    # Up to four repairs here, and a marker that still remains ends the
    # rounds, for the ECO's own repair. The nets around a few markers are
    # routed again. Many markers are the M1 spacing that the router can meet
    # over the whole die after a small reroute: freeing the nets around 1,498
    # of them took up 12,651 nets, whose new routes crossed 116 pin stubs, so
    # those are left to a plain second route.
    for {set repair 1} {$repair <= 4} {incr repair} {
        set markers [route_markers $drc_report $route_start]
        set count [expr {[llength $markers] / 3}]
        if {!$count} break
        if {$count <= 50} {
            global_route -start_incremental
            set freed [free_markers $markers]
            global_route -end_incremental
            puts "balance: round $round, $count markers left, $freed nets around them routed again"
        } else {
            puts "balance: round $round, $count markers left, routed again as they are"
        }
        set route_start [clock seconds]
        detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M7
    }
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set left [expr {[llength [route_markers $drc_report $route_start]] / 3}]
    if {$left} {
        puts "balance: round $round, $left markers left, no further round"
        break
    }
}
if {[llength $all_pads]} {
    set_dont_touch $all_pads
}

save_stage balance
read_constraints $func_sdc
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage balance
