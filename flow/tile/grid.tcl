# Tile power grid: M1 and M2 rails, M5 and M6 straps, thinner over the routers,
# and the supply pins as M6 patches where the top's M7 straps cross

source flow/common.tcl
source flow/tile.tcl
load_stage $build/floorplan.odb $func_sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Strap sets step at their pitch, and at twice it inside the routers' band
# around the centre line
proc strap_sets {length strap band} {
    set pitch [dict get $strap pitch]
    set low [expr {$length * (1 - $band) / 2}]
    set high [expr {$length * (1 + $band) / 2}]
    set sets {}
    for {set at [expr {$pitch / 2}]} {$at < $length - [dict get $strap width] * 2} {} {
        lappend sets $at
        set inside [expr {$at >= $low && $at < $high}]
        set at [expr {$at + ($inside ? 2 * $pitch : $pitch)}]
    }
    return $sets
}

foreach {layer strap length} [list M5 $m5_strap $width M6 $m6_strap $height] {
    foreach at [strap_sets $length $strap $router_band] {
        add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
            -pitch [dict get $strap pitch] -offset $at -number_of_straps 1
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen -dont_add_pins

# Supply pins. The top's M7 straps cross at these columns: VDD on the centre
# line and every W/8 from it, VSS halfway between, so that the tile turned by
# 180 degrees puts each net's patches under the same straps.
set column [expr {$width / $supply_columns}]
set m6 [[ord::get_db_tech] findLayer M6]
set half [expr {round($patch_length * 500)}]
foreach {net first} [list VDD $column VSS [expr {$column / 2}]] {
    set supply [$block findNet $net]
    set term [odb::dbBTerm_create $supply $net]
    $term setSigType [$supply getSigType]
    $term setIoType INOUT
    $term setSpecial
    set patches 0
    foreach wire [$supply getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            for {set x $first} {$x < $width - $patch_length} {set x [expr {$x + $column}]} {
                set centre [expr {round($x * 1000)}]
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $m6 [expr {$centre - $half}] [$box yMin] [expr {$centre + $half}] [$box yMax]
                $pin setPlacementStatus FIRM
                incr patches
            }
        }
    }
    puts "grid: $patches $net patches on M6"
}

save_stage grid
