# Array top scan chains, stitched by location after the first global placement

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# Clock port behind a clock pin, through buffers, inverters and clock gates
set clock_of_net {}
proc clock_port {net} {
    if {[dict exists $::clock_of_net $net]} {
        return [dict get $::clock_of_net $net]
    }
    set port ""
    if {[llength [$net getBTerms]]} {
        set port [[lindex [$net getBTerms] 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set input [expr {[string match ICG* $cell] ? "CLK" : [regexp {^(BUF|INV|HB)} $cell] ? "A" : ""}]
            if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
                set port [clock_port [[$inst findITerm $input] getNet]]
            }
        }
    }
    dict set ::clock_of_net $net $port
    return $port
}

# The top's flops by clock. A synchronizer's first stage goes into a chain
# right ahead of its second stage, which is the only flop it may feed.
set domains {clk {} rp_clk {}}
set second_stages {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^(.*\.)stage2(.*)$} [$inst getName]]} {
        dict set second_stages [$inst getName] 1
    }
}
set top_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[dict exists $second_stages $name]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan: $name is clocked from '$port'"
    }
    set unit [list $inst]
    if {[regexp {^(.*\.)stage1(.*)$} $name -> prefix suffix]} {
        set second "${prefix}stage2$suffix"
        if {![dict exists $second_stages $second]} {
            error "scan: $name has no second stage"
        }
        lappend unit [$block findInst $second]
        dict set second_stages $second 0
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $x $y $unit]
    incr top_flops [llength $unit]
}
set unpaired [dict keys [dict filter $second_stages value 1]]
if {[llength $unpaired]} {
    error "scan: second stages without a first: $unpaired"
}

# Flops in an order that walks to the nearest next one from a start point
proc walk {entries x y} {
    set order {}
    while {[llength $entries]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $entries $best] x y unit
        lappend order {*}$unit
        set entries [lreplace $entries $best $best]
    }
    return $order
}

# A port's net, made if the port has none
proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# The net on an output pin, made if the pin has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# An input pin moved onto another net
proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A chain's flops in order from its first net, and its end on the scan output
proc stitch {chain previous flops} {
    foreach flop $flops {
        reconnect [$flop findITerm SI] $previous
        set previous [output_net $flop QN]
    }
    set term [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    $term disconnect
    $term connect $previous
}

# Tile chain lengths from the tile's own stitch: equal shares, the last short
set tile_chain 0
if {[file exists $tile_place_log]} {
    set log [open $tile_place_log]
    regexp {scan: (\d+) flops in (\d+) chains of up to (\d+)} [read $log] -> tile_flops tile_chains tile_chain
    close $log
}
if {!$tile_chain} {
    error "scan: no chain length in $tile_place_log"
}
proc tile_chain_length {index} {
    expr {max(0, min($::tile_chain, $::tile_flops - $index * $::tile_chain))}
}

# Chain k < 64 enters tile k / 8 at its scan_in[k % 8] and leaves it at
# scan_out[k % 8] through a lockup latch beside the pin. The latch is open
# while the top's clock is low, so the bit that the tile shifts out stays put
# for half a cycle after the edge, and the top's first flop takes it whichever
# tree clocks first. A row 1 tile is turned, so its N edge faces S.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_cell && [regexp {(\d+)} [$inst getName] -> number]} {
        dict set tiles $number $inst
    }
}
if {[dict size $tiles] != 8} {
    error "scan: [dict size $tiles] tiles, not 8"
}
set latch_master [[ord::get_db] findMaster $lockup_cell]
set clock_net [[$block findBTerm clk] getNet]
set anchors {}
for {set chain 0} {$chain < 64} {incr chain} {
    set tile [dict get $tiles [expr {$chain / 8}]]
    set index [expr {$chain % 8}]

    reconnect [$tile findITerm "scan_in\[$index\]"] [port_net "scan_in\[$chain\]"]

    set pin [[$tile findITerm "scan_out\[$index\]"] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set outward [expr {[$tile getOrient] eq "R0" ? 1 : -1}]
    set y [expr {$outward > 0 ? [$pin yMax] + $um : [$pin yMin] - $um - [$latch_master getHeight]}]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect [output_net $tile "scan_out\[$index\]"]
    [$latch findITerm CLK] connect $clock_net
    dict set anchors $chain [list $x $y $latch]
}

# The top's clk flops follow in equal shares. Flops and latches are sorted by
# their angle around the die's centre, and each chain takes the next share,
# so that it runs through the flops that lie toward its own tile.
proc angle {x y} {
    set die [[ord::get_db_block] getDieArea]
    expr {atan2(($y - $::centre_y) / [$die dy], ($x - $::centre_x) / [$die dx])}
}
set by_angle {}
foreach entry [dict get $domains clk] {
    lappend by_angle [list [angle {*}[lrange $entry 0 1]] $entry]
}
set by_angle [lsort -real -index 0 $by_angle]
set chain_order {}
dict for {chain anchor} $anchors {
    lappend chain_order [list [angle {*}[lrange $anchor 0 1]] $chain]
}
set chain_order [lsort -real -index 0 $chain_order]

set units [llength $by_angle]
set taken 0
set longest 0
set lengths {}
foreach item $chain_order {
    set chain [lindex $item 1]
    set rank [llength [dict keys $lengths]]
    set last [expr {int(round(($rank + 1) * $units / 64.0)) - 1}]
    set share [lmap item [lrange $by_angle $taken $last] { lindex $item 1 }]
    set taken [expr {$last + 1}]

    lassign [dict get $anchors $chain] x y latch
    set flops [walk $share $x $y]
    stitch $chain [output_net $latch Q] $flops
    set length [expr {[tile_chain_length [expr {$chain % 8}]] + [llength $flops]}]
    dict set lengths $chain $length
    set longest [expr {max($longest, $length)}]
}

# Chain 64 holds the rp_clk flops alone, from its scan input's pin
set pin [lindex [[$block findBTerm "scan_in\[64\]"] getBPins] 0]
set flops [walk [dict get $domains rp_clk] [[$pin getBBox] xMin] [[$pin getBBox] yMin]]
stitch 64 [port_net "scan_in\[64\]"] $flops
dict set lengths 64 [llength $flops]

if {$longest > $chain_limit} {
    error "scan: a chain of $longest flops, over the limit of $chain_limit"
}

# Ties, and buffers behind them, that the tile inputs and scan outputs
# leave without loads go
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        set removed 1
    }
}

# The scan ports had no loads when the ports were buffered, so each gets its
# buffer here, at its pin
foreach term [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$term getName] -> direction chain]} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    set place [list [expr {[$box xMin] / double($um) + 1.0}] [expr {[$box yMin] / double($um)}]]
    insert_buffer -buffer_cell $port_buffer -net [[$term getNet] getName] -location $place \
        -buffer_name "scan_${direction}_buffer_$chain" -net_name "scan_${direction}_port_$chain"
}

global_connect

puts "scan: $top_flops top flops and 64 tile chains of $tile_chain in 65 chains behind 64 lockup latches"
puts "scan: chain lengths [join [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }] ,], the longest $longest"
