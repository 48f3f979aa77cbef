# Tile placement: port buffers, global placement guided by unit, scan chains,
# then repair and detailed placement

source flow/common.tcl
source flow/tile.tcl
load_stage $build/pins.odb $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set core [$block getCoreArea]

buffer_ports -inputs -outputs

# Unit regions. Each unit's cells are held in a box of the core; a box takes
# other cells too, so the units can meet at their edges.
foreach {unit box} $unit_boxes {
    set members {}
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            lappend members $inst
        }
    }
    if {![llength $members]} {
        puts "place: no cells of $unit"
        continue
    }
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round([$core xMin] + $x0 * [$core dx])}] [expr {round([$core yMin] + $y0 * [$core dy])}] \
        [expr {round([$core xMin] + $x1 * [$core dx])}] [expr {round([$core yMin] + $y1 * [$core dy])}]
    set group [odb::dbGroup_create $region $unit]
    foreach inst $members {
        $group addInst $inst
    }
    puts "place: [llength $members] cells of $unit in {$box}"
}

global_placement -timing_driven -density $place_density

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
