# Tile floorplan: a square die from the synthesized area, rows, tracks, taps
# and the scan flops

source flow/common.tcl
source flow/tile.tcl
load_netlist $build/synth.v $design $func_sdc

# Side of the square. Rows are 0.27 um, and the width is kept at 0.216 um
# over a multiple of 0.432 um: a whole number of sites that also puts a pin at
# x and its mirror at W - x on M5 tracks alike, for the tile turned by 180
# degrees. One row height is left free at the N and S edges, so that rails and
# straps stay inside the die and the pins there have room.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set side [expr {sqrt($cell_area / $utilization)}]
set height [expr {round($side / 0.27) * 0.27 + 2 * 0.27}]
set width [expr {round(($height - 0.216) / 0.432) * 0.432 + 0.216}]
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um" $cell_area $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0.27 $width [expr {$height - 0.27}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/scan_swap.tcl

save_stage floorplan
