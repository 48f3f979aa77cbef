# Array top routing: global routes, repair on their parasitics, antenna
# check and detailed routes, signals up to M7 over the tiles

source flow/common.tcl
source flow/array_top.tcl
source flow/array_top/backend.tcl
load_backend $build/cts.odb

# Global routes
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# Repair on the routes' parasitics, rerouting only what moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_stage repair

# ASAP7's LEF has no antenna rules, so this only confirms a clean result
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
    check_antennas
}

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7

# The database goes out before extraction, which drops the router's patches
save_stage route

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
