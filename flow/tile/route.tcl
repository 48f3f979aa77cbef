# Tile routing: global routes, repair on their parasitics, antenna check and
# detailed routes, M1 to M6

source flow/common.tcl
source flow/tile.tcl
source flow/tile/report_stage.tcl

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
source $rc_script
set_dont_use $dont_use
file mkdir $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global routes
set_global_routing_layer_adjustment M2-M6 0.25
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

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M6

# The database goes out before extraction, which drops the router's patches
save_stage route

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
