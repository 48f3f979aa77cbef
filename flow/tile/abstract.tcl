# Abstract of the placed tile for the top: pins, supply patches and every
# layer up to M6 closed over the die

source flow/common.tcl
source flow/tile.tcl
load_stage $build/place.odb $func_sdc

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/tile.lef
