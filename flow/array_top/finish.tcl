# Array top finishing: fill, final checks, the sign-off DEF, netlist and parasitics

source flow/common.tcl
source flow/array_top.tcl
source flow/array_top/backend.tcl
load_backend $build/eco.odb

# Fill every gap in the rows, with each threshold's own fillers. Decap cells
# are left out because their metal, placed after routing, can come too close
# to the wires.
filler_placement FILLER*
global_connect
check_placement

# Checks of the routed layout
set block [ord::get_db_block]
drt::check_drc -output_file $build/reports/finish_drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]
puts "finish: $markers DRC markers, see $build/reports/finish_drc.rpt"
puts "finish: [check_antennas] antenna violations"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Hand-off files. The DEF is written before extraction, which drops the
# router's patches.
save_stage final
write_verilog $build/final.v
write_sdc $build/final.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
