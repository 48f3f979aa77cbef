# Array top placement with the tile's abstract: port buffers, global
# placement of the top's own logic in the strips and the channel, repair and
# detailed placement

source flow/common.tcl
source flow/array_top.tcl
load_stage $build/grid.odb $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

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
