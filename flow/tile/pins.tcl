# Tile pins, placed by script. Each edge holds its links in mirrored order:
# e_*_out faces the E neighbour's w_*_in at the same height, and on the S edge
# s_*_out at x faces s_*_in at W - x, where the tile of the other row, turned by
# 180 degrees, has it. N and S pins are on M5, clear of the M5 straps, and E and
# W pins on M4.

source flow/common.tcl
source flow/tile.tcl
load_stage $build/grid.odb $func_sdc

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / 1000.0}]
set height [expr {[[$block getDieArea] dy] / 1000.0}]
set step [expr {round($pin_pitch / 0.048)}]

# Pin slots on the tracks of each layer
set m5_tracks {}
for {set x 0.012} {$x < $width} {set x [expr {$x + 0.048}]} {
    lappend m5_tracks [expr {round($x * 1000) / 1000.0}]
}
set m4_tracks {}
for {set y 0.012} {$y < $height} {set y [expr {$y + 0.048}]} {
    lappend m4_tracks [expr {round($y * 1000) / 1000.0}]
}

# M5 straps close the tracks beneath them and beside them: a wide M5 strap
# needs 0.072 um to the next shape, so a pin keeps 0.084 um from its edge
set strap_keepout 0.084
set closed {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            lappend closed [expr {[$box xMin] / 1000.0 - $strap_keepout}] [expr {[$box xMax] / 1000.0 + $strap_keepout}]
        }
    }
}
proc open_track {x} {
    foreach {low high} $::closed {
        if {$x > $low && $x < $high} {
            return 0
        }
    }
    return 1
}

# Ports of one link, in the order in which they line an edge
proc link_ports {link direction} {
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend names "${link}_${direction}_data\[$bit\]"
    }
    lappend names ${link}_${direction}_valid ${link}_${direction}_credit
    return $names
}

# A pin is 0.2 um long, from the die edge inwards
proc put {name layer x y} {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "pins: no port $name"
    }
    set x [expr {min(max($x, 0.1), $::width - 0.1)}]
    set y [expr {min(max($y, 0.1), $::height - 0.1)}]
    set size [expr {$layer eq "M5" ? {0.024 0.2} : {0.2 0.024}}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# E and W: one column of slots, centred on the edge, each E output at the
# height of the W input that the E neighbour has there
set ew_order {}
foreach {network east_direction} {sn out sn in dn out dn in} {
    set west_direction [expr {$east_direction eq "out" ? "in" : "out"}]
    foreach east [link_ports e_$network $east_direction] west [link_ports w_$network $west_direction] {
        lappend ew_order [list $east $west]
    }
}
set first [expr {(([llength $m4_tracks] - $step * [llength $ew_order]) / 2)}]
foreach pair $ew_order {
    lassign $pair east west
    set y [lindex $m4_tracks $first]
    put $east $ew_pin_layer $width $y
    put $west $ew_pin_layer 0 $y
    incr first $step
}

# S: clk and rst_n at the centre, outputs to the W of them and inputs at the
# mirrored places to the E, so each slot must be open at x and at W - x
set centre [expr {$width / 2}]
set south {}
foreach x $m5_tracks {
    set mirror [expr {round(($width - $x) * 1000) / 1000.0}]
    if {$x < $centre && [open_track $x] && [open_track $mirror]} {
        lappend south $x
    }
}
set south [lsort -real -decreasing $south]
put clk $ns_pin_layer [lindex $south 0] 0
put rst_n $ns_pin_layer [expr {$width - [lindex $south 0]}] 0
set slot $step
foreach network {sn dn} {
    foreach out [link_ports s_$network out] in [link_ports s_$network in] {
        set x [lindex $south $slot]
        put $out $ns_pin_layer $x 0
        put $in $ns_pin_layer [expr {$width - $x}] 0
        incr slot $step
    }
}

# N: the links to the bank arbiter in the middle, then each scan chain's ends
# over the stripe that the chain covers, then the control straps
set north [lmap x $m5_tracks { expr {[open_track $x] ? $x : [continue]} }]
set taken {}
proc put_north {name near} {
    set best ""
    foreach x $::north {
        if {[dict exists $::taken $x]} continue
        if {$best eq "" || abs($x - $near) < abs($best - $near)} {
            set best $x
        }
    }
    dict set ::taken $best 1
    put $name $::ns_pin_layer $best $::height
    for {set i 1} {$i < $::step} {incr i} {
        set index [lsearch -real $::north $best]
        foreach side [list [expr {$index - $i}] [expr {$index + $i}]] {
            if {$side >= 0 && $side < [llength $::north]} {
                dict set ::taken [lindex $::north $side] 1
            }
        }
    }
}
set middle {}
foreach network {sn dn} {
    lappend middle {*}[link_ports n_$network in] {*}[link_ports n_$network out]
}
set span [expr {[llength $middle] * $pin_pitch}]
set x [expr {$centre - $span / 2}]
foreach name $middle {
    put_north $name $x
    set x [expr {$x + $pin_pitch}]
}
set stripe [expr {$width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    put_north "scan_in\[$chain\]" [expr {($chain + 0.25) * $stripe}]
    put_north "scan_out\[$chain\]" [expr {($chain + 0.75) * $stripe}]
}
set x [expr {$centre - $span / 2 - 2}]
foreach name {scan_en scan_mode tile_x[0] tile_x[1] tile_y ctl_running ctl_fault} {
    put_north $name $x
    set x [expr {$x - $pin_pitch}]
}

# Every port has its place
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: [$term getName] has no place"
    }
}

save_stage pins
