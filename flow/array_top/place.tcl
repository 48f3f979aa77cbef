# Array top placement around the routed tiles: port buffers, global
# placement of the top's own logic in the strips and the channel, scan
# chains, repair and detailed placement

source flow/common.tcl
source flow/array_top.tcl
lappend macro_libs [dict get $tile_libs slow]
load_stage $build/grid.odb $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# The layout tool's own settings, where the tool layer gives them
if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
}

buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

source flow/array_top/scan.tcl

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
