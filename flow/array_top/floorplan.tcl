# Array top floorplan: the 2x4 tiles with row 1 turned by 180 degrees, the
# SRAM bands along both long sides, strips between them, rows, taps, pins and
# the scan flops

source flow/common.tcl
source flow/array_top.tcl
lappend macro_libs [dict get $tile_libs slow]
load_netlist $build/synth.v $design $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
proc snap {value grid} {
    expr {round(ceil($value / $grid - 1e-9) * $grid * 1000) / 1000.0}
}

# Instances by cell, keyed by the first number in their names
proc numbered {cell} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $cell && [regexp {(\d+)} [$inst getName] -> number]} {
            dict set found $number $inst
        }
    }
    return $found
}
set tiles [numbered $tile_cell]
set data_banks [numbered $data_bank_cell]
set code_banks [numbered $code_bank_cell]
if {[dict size $tiles] != 8 || [dict size $data_banks] != 8 || [dict size $code_banks] != 2} {
    error "floorplan: found [dict size $tiles] tiles, [dict size $data_banks] data banks and [dict size $code_banks] code banks"
}
set tile_master [$db findMaster $tile_cell]
set tile_width [expr {[$tile_master getWidth] / double($um)}]
set tile_height [expr {[$tile_master getHeight] / double($um)}]
set data_master [$db findMaster $data_bank_cell]
set code_master [$db findMaster $code_bank_cell]

# SRAMs stand as drawn, so that the router enters each pin along its M4 track
# from outside the macro. The code bank is the tallest and sets each band.
set data_width [expr {[$data_master getWidth] / double($um)}]
set data_height [expr {[$data_master getHeight] / double($um)}]
set code_width [expr {[$code_master getWidth] / double($um)}]
set code_height [expr {[$code_master getHeight] / double($um)}]
set sram_band [expr {max($data_height, $code_height)}]

# Columns. Tile origins stay on multiples of 0.048 um, so that every tile's
# pins fall on the top's M4 and M5 tracks.
set array_width [expr {4 * $tile_width + 3 * $column_gap}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$west_strip + $column * ($tile_width + $column_gap)}]
}

# Rows from the S edge: SRAM band, strip, row 1 (turned), channel, row 0,
# strip, SRAM band. A turned tile's pins land on tracks when its top edge
# stands 0.024 um over a multiple of 0.048 um.
set south_band_y [snap $edge_margin 0.27]
set south_band_top [expr {$south_band_y + $sram_band}]
set row1_top [expr {$south_band_top + $sram_halo + $strip_height + $tile_height}]
set row1_top [expr {[snap [expr {$row1_top - 0.024}] 0.048] + 0.024}]
set row1_y [expr {$row1_top - $tile_height}]
set row0_y [expr {$row1_top + $channel}]
set north_band_y [snap [expr {$row0_y + $tile_height + $strip_height + $sram_halo}] 0.27]
set die_width [snap [expr {$west_strip + $array_width + $east_strip}] 0.054]
set die_height [snap [expr {$north_band_y + $sram_band + $edge_margin}] 0.27]
puts [format "floorplan: die %.3f x %.3f um, tiles %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Tiles: row 0 as drawn, row 1 turned by 180 degrees
dict for {number inst} $tiles {
    set column [expr {$number % 4}]
    set row [expr {$number / 4}]
    set x [lindex $column_x $column]
    set y [expr {$row == 0 ? $row0_y : $row1_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$row == 0 ? "R0" : "R180"}]
}

# Each SRAM pin is an M4 square on the macro's W edge, and the router enters
# it along an M4 track. place_macro leaves the pins up to a pitch off the
# tracks, so the macro moves up and right by under a pitch until its clock pin
# lies on both the M4 and the M5 track.
proc onto_tracks {inst} {
    set track_offset [expr {round(0.012 * $::um)}]
    set track_pitch [expr {round(0.048 * $::um)}]
    set pin [[$inst findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set dx [expr {($track_offset - $x) % $track_pitch}]
    set dy [expr {($track_offset - $y) % $track_pitch}]
    lassign [$inst getLocation] left bottom
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    $inst setPlacementStatus $status
}

# SRAM bands, W to E: two data banks, the code bank, two data banks, spread
# evenly over the array's width, each with its pins on the W edge and the
# logic that serves it in the gap W of it. Data banks stand against the
# strip, nearest the tiles, and the N band is mirrored so that every clock pin
# lies at the inner end of its macro.
foreach {row first orient} [list 0 0 MX 1 4 R0] {
    set order [list [dict get $data_banks $first] [dict get $data_banks [expr {$first + 1}]] [dict get $code_banks $row] \
                   [dict get $data_banks [expr {$first + 2}]] [dict get $data_banks [expr {$first + 3}]]]
    set spare [expr {($array_width - 4 * $data_width - $code_width) / 6}]
    if {$spare < 2 * $sram_halo} {
        error "floorplan: the SRAM band is wider than the tile array"
    }
    set x [expr {$west_strip + $spare}]
    foreach inst $order {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($um)}]
        set height [expr {[$master getHeight] / double($um)}]
        set y [expr {$row == 0 ? $north_band_y : $south_band_top - $height}]
        place_macro -macro_name [$inst getName] -location [list [snap $x 0.432] $y] -orientation $orient
        onto_tracks $inst
        set x [expr {$x + $width + $spare}]
    }
}

# Taps, with the rows cut around the macros. Rows narrower than the gap
# between tile columns go, so the gaps stay for the links.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width [expr {$column_gap + 0.5}]

# Rows too short for the stock tap placement get a tap at each end and one
# every tap distance between
set tap_master [$db findMaster $tap_cell]
set tap_step [expr {round($tap_distance * $um)}]
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tap_master} continue
        lassign [$inst getLocation] x y
        if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
            incr taps
        }
    }
    if {$taps > 0} continue
    set site [[$row getSite] getWidth]
    set last [expr {[$box xMax] - [$tap_master getWidth]}]
    set places [list [$box xMin]]
    for {set x [expr {[$box xMin] + $tap_step}]} {$x < $last} {incr x $tap_step} {
        lappend places [expr {$x - ($x - [$box xMin]) % $site}]
    }
    lappend places $last
    foreach x [lsort -integer -unique $places] {
        set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_[incr added]"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus FIRM
    }
}
puts "floorplan: $added taps in short rows"

# Pins on the W and E edges, on M4 tracks: the edge links at their row's
# height, the clock and reset at mid-height by the channel, the register port
# above row 0's links and the test pins below row 1's
set slots {}
for {set y 0.012} {$y < $die_height - 0.2} {set y [expr {$y + 0.048}]} {
    lappend slots [expr {round($y * 1000) / 1000.0}]
}
set step [expr {round($pin_pitch / 0.048)}]
set taken {W {} E {}}
proc put_group {edge names centre} {
    set start [expr {$centre - [llength $names] * $::pin_pitch / 2}]
    set index [expr {max(0, int(round(($start - 0.012) / 0.048)))}]
    foreach name $names {
        while {[dict exists $::taken $edge $index]} {
            incr index $::step
        }
        if {[$::block findBTerm $name] eq "NULL"} {
            error "floorplan: no port $name"
        }
        set x [expr {$edge eq "W" ? 0.1 : $::die_width - 0.1}]
        place_pin -pin_name $name -layer $::ew_pin_layer -location [list $x [lindex $::slots $index]] -pin_size {0.2 0.024}
        for {set i [expr {1 - $::step}]} {$i < $::step} {incr i} {
            dict set ::taken $edge [expr {$index + $i}] 1
        }
        incr index $::step
    }
}
proc ports_like {pattern} {
    lsort -dictionary [lmap term [$::block getBTerms] { expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]} }]
}
set row0_mid [expr {$row0_y + $tile_height / 2}]
set row1_mid [expr {$row1_y + $tile_height / 2}]
set middle [expr {$row1_top + $channel / 2}]
put_group W {clk rst_n} $middle
put_group W [ports_like w0_*] $row0_mid
put_group W [ports_like w1_*] $row1_mid
put_group E [ports_like e0_*] $row0_mid
put_group E [ports_like e1_*] $row1_mid
put_group W [ports_like rp_*] [expr {$row0_y + $tile_height + 4}]
put_group W [concat [ports_like scan_*] [ports_like bist_*]] [expr {$row1_y - 30}]
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: [$term getName] has no place"
    }
}

source flow/scan_swap.tcl

save_stage floorplan
