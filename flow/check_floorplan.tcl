# Holds a placed DEF and the flow's settings to the specification's floorplan
# and scan targets. Run by openroad from the project's root, with CHECK_LEVEL,
# CHECK_SETTINGS and CHECK_DEF in the environment; exits 1 on any miss.

source flow/platform.tcl
set level $::env(CHECK_LEVEL)
source $::env(CHECK_SETTINGS)

set faults 0
proc fault {text} {
    puts "check-floorplan: FAIL $text"
    incr ::faults
}
proc near {a b {tolerance 0.002}} {
    expr {abs($a - $b) <= $tolerance}
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set to_um {apply {{dbu} {expr {$dbu / 1000.0}}}}

# Routing layers: nothing of the design above the level's top layer
set top_layer [dict get {tile M6 array_top M7} $level]
if {[lindex [split $signal_layers -] 1] ne $top_layer} {
    fault "signal layers $signal_layers do not end at $top_layer"
}
set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_number && [$term getSigType] ni {POWER GROUND}} {
                fault "pin [$term getName] on [[$box getTechLayer] getName], above $top_layer"
            }
        }
    }
}

# The pin's edge, layer and centre
proc pin_place {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        fault "no port $name"
        return {}
    }
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set edge [expr {[$box yMax] == [$::die yMax] ? "N" : [$box yMin] == [$::die yMin] ? "S" :
                    [$box xMax] == [$::die xMax] ? "E" : [$box xMin] == [$::die xMin] ? "W" : "inside"}]
    return [list $edge [[$box getTechLayer] getName] $x $y]
}

if {$level eq "tile"} {
    # Settings against the targets
    if {$utilization != 0.58} {
        fault "starting utilization is set to $utilization, not 0.58"
    }
    if {$ns_pin_layer ne "M5" || $ew_pin_layer ne "M4"} {
        fault "pin layers are N/S $ns_pin_layer and E/W $ew_pin_layer, not M5 and M4"
    }
    if {$chain_limit > 1600} {
        fault "chains may hold $chain_limit flops, over 1,600"
    }
    if {$width / $supply_columns > 20.0} {
        fault "supply patches stand [format %.1f [expr {$width / $supply_columns}]] um apart, over 20"
    }

    # A square die at the starting utilization, from the synthesized cell area
    if {abs($width - $height) > 0.3} {
        fault "die is $width x $height um, not square"
    }
    set netlist [open $::env(CHECK_NETLIST)]
    set synthesized 0.0
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s+(\S+_ASAP7_75t_\S+)\s} $line -> cell]} {
            set master [[ord::get_db] findMaster $cell]
            set synthesized [expr {$synthesized + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    close $netlist
    set start [expr {$synthesized / ([$core dx] * [$core dy] / 1e6)}]
    if {abs($start - 0.58) > 0.01} {
        fault [format "starting utilization %.3f, not 0.58" $start]
    }
    puts [format "check-floorplan: die %.3f x %.3f um, starting utilization %.3f" $width $height $start]

    # Keep-outs: the row height at the N and S edges is free of cells
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            fault "[$inst getName] lies in the keep-out at the N or S edge"
        }
    }

    # Pin sides, layers and mirrored order
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        set want [expr {[regexp {^(n_|ctl_|tile_|scan_)} $name] ? "N" : [regexp {^(s_|clk$|rst_n$)} $name] ? "S" :
                        [string match e_* $name] ? "E" : [string match w_* $name] ? "W" : "?"}]
        lassign [pin_place $name] edge layer x y
        if {$edge ne $want || $layer ne [expr {$want in {N S} ? "M5" : "M4"}]} {
            fault "pin $name on edge $edge $layer, not $want [expr {$want in {N S} ? "M5" : "M4"}]"
        }
        if {[regexp {^e_(sn|dn)_(in|out)_(.*)$} $name -> network direction signal]} {
            set partner "w_${network}_[expr {$direction eq "in" ? "out" : "in"}]_$signal"
            lassign [pin_place $partner] - - - partner_y
            if {![near $y $partner_y]} {
                fault "$name at y $y does not face $partner at y $partner_y"
            }
        }
        if {[regexp {^s_(sn|dn)_out_(.*)$} $name -> network signal]} {
            set partner "s_${network}_in_$signal"
            lassign [pin_place $partner] - - partner_x
            if {![near [expr {$width - $x}] $partner_x]} {
                fault "$name at x $x does not mirror $partner at x $partner_x"
            }
        }
        if {$name in {clk rst_n} && abs($x - $width / 2) > 2.0} {
            fault "$name at x $x is not at the S edge's centre"
        }
    }

    # Supply pins: M6 patches, no two of a net over 20 um apart along a strap
    foreach net {VDD VSS} {
        set columns {}
        foreach pin [[$block findBTerm $net] getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    fault "$net pin on [[$box getTechLayer] getName]"
                }
                dict lappend columns [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            }
        }
        dict for {row xs} $columns {
            set xs [lsort -real $xs]
            foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
                if {$b - $a > 20.0} {
                    fault "$net patches $a and $b um are over 20 um apart"
                }
            }
        }
    }
}

if {$level eq "array_top"} {
    # Macro orientation and places: row 0 as drawn over row 1 turned by 180
    # degrees, S edges facing across a channel of at most 12 um, columns
    # aligned, SRAM pins toward the array, nothing overlapping or outside
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fault "[$inst getName] lies outside the die"
        }
        if {$cell eq $tile_cell} {
            lappend tiles $inst
        } elseif {$cell in [list $data_bank_cell $code_bank_cell]} {
            lappend srams $inst
        }
    }
    set macros [concat $tiles $srams]
    foreach a $macros {
        foreach b $macros {
            if {$a eq $b || [$a getName] > [$b getName]} continue
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
                fault "[$a getName] overlaps [$b getName]"
            }
        }
    }
    if {[llength $tiles] != 8 || [llength $srams] != 10} {
        fault "[llength $tiles] tiles and [llength $srams] SRAMs, not 8 and 10"
    }
    set rows {}
    foreach inst $tiles {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set levels [lsort -integer [dict keys $rows]]
    if {[llength $levels] != 2} {
        fault "tiles stand in [llength $levels] rows, not 2"
    } else {
        lassign $levels low high
        foreach inst [dict get $rows $high] {
            if {[$inst getOrient] ne "R0"} {
                fault "[$inst getName] in the N row is [$inst getOrient], not R0"
            }
        }
        foreach inst [dict get $rows $low] {
            if {[$inst getOrient] ne "R180"} {
                fault "[$inst getName] in the S row is [$inst getOrient], not R180"
            }
        }
        set gap [expr {($high - [[[lindex [dict get $rows $low] 0] getBBox] yMax]) / 1000.0}]
        if {$gap > 12.0 || $gap < 0} {
            fault "channel between the rows is $gap um"
        }
        set upper [lsort -integer [lmap inst [dict get $rows $high] { [$inst getBBox] xMin }]]
        set lower [lsort -integer [lmap inst [dict get $rows $low] { [$inst getBBox] xMin }]]
        if {$upper ne $lower} {
            fault "tile columns of the two rows do not line up"
        }
        puts [format "check-floorplan: channel %.3f um" $gap]
    }

    # SRAMs stand as drawn along the array's long sides, with the pins on the
    # W or E edge and rows beside that edge, so the router reaches each pin
    # along its M4 track. A turned SRAM has its pins on the N or S edge, where
    # only a via from M5 reaches them into the macro's obstruction.
    set array_low [tcl::mathfunc::min {*}[lmap inst $tiles { [$inst getBBox] yMin }]]
    set array_high [tcl::mathfunc::max {*}[lmap inst $tiles { [$inst getBBox] yMax }]]
    foreach inst $srams {
        set box [$inst getBBox]
        set clock [[$inst findITerm clk] getBBox]
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            fault "[$inst getName] is turned ([$inst getOrient])"
            continue
        }
        if {[$box yMin] < $array_high && [$box yMax] > $array_low} {
            fault "[$inst getName] stands beside the array, not along a long side"
        }
        if {[$clock xMin] == [$box xMin]} {
            set room [expr {([$box xMin] - [$die xMin]) / 1000.0}]
        } elseif {[$clock xMax] == [$box xMax]} {
            set room [expr {([$die xMax] - [$box xMax]) / 1000.0}]
        } else {
            fault "[$inst getName] ([$inst getOrient]) has its pins on neither the W nor the E edge"
            continue
        }
        if {$room < 10.0} {
            fault "[$inst getName] has [format %.1f $room] um beside its pins"
        }
        set centre [expr {([$clock yMin] + [$clock yMax]) / 2}]
        if {($centre - 12) % 48} {
            fault "[$inst getName] has its pins off the M4 tracks"
        }
    }
}

# Scan: every flop is a scan flop on exactly one chain, from scan_in[i] to
# scan_out[i], no chain over the limit, and every flop shifts on scan_en

# A cell that only repeats its one input: buffers, inverters and delay cells
proc repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            incr outputs
        } elseif {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}
proc repeater_pin {inst output} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] == $output} {
            return $iterm
        }
    }
}

# The port that drives a net through repeaters, and the inversions on the way
proc port_behind {net} {
    set inversions 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $inversions]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![repeater $driver]} {
            return [list [expr {$driver eq "" ? "nothing" : [$driver getName]}] $inversions]
        }
        if {[string match INV* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[repeater_pin $driver 0] getNet]
    }
    return [list nothing $inversions]
}
set flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match DFF* $cell]} {
        fault "[$inst getName] is a $cell, not a scan flop"
    }
    if {[string match SDF* $cell]} {
        dict set flops [$inst getName] 0
        lassign [port_behind [[$inst findITerm SE] getNet]] port inversions
        if {$port ne "scan_en" || $inversions % 2} {
            fault "[$inst getName] shifts on $port with $inversions inversions"
        }
    }
}
# The next link of a chain from a net: a scan input, a tile's scan input, a
# lockup latch or the chain's scan output, reached through repeaters alone
proc chain_next {net out} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[$term getName] eq $out} {
                return end
            }
        }
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set cell [[$iterm getInst] getMaster]
            if {$pin eq "SI"} {
                return [$iterm getInst]
            }
            if {[$iterm isInputSignal] && ([string match {scan_in*} $pin] || ([string match $::lockup_family [$cell getName]] && $pin eq "D"))} {
                return $iterm
            }
            if {![$iterm isOutputSignal] && [repeater [$iterm getInst]]} {
                lappend nets [[repeater_pin [$iterm getInst] 1] getNet]
            }
        }
    }
    return ""
}

# Repair may resize a lockup latch or change its threshold voltage
set lockup_family [expr {[info exists lockup_cell] ? [regsub {x[0-9]+_ASAP7_75t_[A-Z]+$} $lockup_cell {x*}] : ""}]

# A tile's chain counts as its stitched length, which the tile's placement
# log gives, and continues from the tile's matching scan output
set tile_flops 0
set tile_chain 0
if {$level eq "array_top"} {
    if {![file exists $tile_place_log] || ![regexp {scan: (\d+) flops in (\d+) chains of up to (\d+)} \
            [read [open $tile_place_log]] -> tile_flops tile_chains tile_chain]} {
        fault "no tile chain length in $tile_place_log"
    }
}

set longest 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        set next [chain_next $net "scan_out\[$chain\]"]
        if {$next eq "end"} break
        if {$next eq ""} {
            fault "chain $chain stops after $length flops at net [$net getName]"
            break
        }
        if {[string match *ITerm* $next]} {
            set inst [$next getInst]
            set pin [[$next getMTerm] getName]
            if {$pin eq "D"} {
                set net [[$inst findITerm Q] getNet]
                continue
            }
            if {![regexp {scan_in\[(\d+)\]} $pin -> index]} {
                fault "chain $chain enters [$inst getName] at $pin"
                break
            }
            incr length [expr {max(0, min($tile_chain, $tile_flops - $index * $tile_chain))}]
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            continue
        }
        if {[dict get $flops [$next getName]]} {
            fault "[$next getName] is on two chains"
            break
        }
        dict set flops [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    set longest [expr {max($longest, $length)}]
    if {$length > $chain_limit} {
        fault "chain $chain holds $length flops, over $chain_limit"
    }
}
set unchained [llength [lmap {name on} $flops { expr {$on ? [continue] : $name} }]]
if {$unchained} {
    fault "$unchained flops on no chain"
}
puts "check-floorplan: [dict size $flops] flops of this level in $scan_chains chains, the longest $longest"
puts "check-floorplan: chain lengths [join $lengths ,]"

if {$faults} {
    puts "check-floorplan: $faults faults"
    exit 1
}
puts "check-floorplan: pass"
