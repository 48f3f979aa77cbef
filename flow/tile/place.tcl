# Tile placement: port buffers, global placement guided by unit, scan chains,
# then repair and detailed placement

source flow/common.tcl
source flow/tile.tcl
load_stage $build/pins.odb $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set core [$block getCoreArea]

buffer_ports -inputs -outputs

# Unit regions, each a fence for its units' cells during global placement
set regions {}
foreach {name units box} $unit_regions {
    set area 0
    set members {}
    foreach inst [$block getInsts] {
        foreach unit $units {
            if {[string match "$unit.*" [$inst getName]]} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight]}]
            }
        }
    }
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
        [expr {round([$core xMin] + $x0 * [$core dx])}] [expr {round([$core yMin] + $y0 * [$core dy])}] \
        [expr {round([$core xMin] + $x1 * [$core dx])}] [expr {round([$core yMin] + $y1 * [$core dy])}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    set fill [expr {$area / (($x1 - $x0) * ($y1 - $y0) * [$core dx] * [$core dy])}]
    puts [format "place: region %s holds %d cells of %s at %.0f%% fill" $name [llength $members] $units [expr {100 * $fill}]]
    if {$fill > $region_fill} {
        error "place: region $name is too full"
    }
    lappend regions $region $group
}

global_placement -timing_driven -density $place_density

# Legalization and repair may move and add cells freely
foreach {region group} $regions {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
source flow/report_place.tcl

save_stage place
write_verilog $build/place.v
