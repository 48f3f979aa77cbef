# Array top settings, by stage of the flow

set design array_top
set build build/array_top
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# The routed tile's abstract, and its timing views a corner each
set tile_views build/tile/views
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram_256x128.lef $tile_views/tile_final.lef]
set tile_libs [dict create slow $tile_views/tile_slow.lib fast $tile_views/tile_fast.lib typical $tile_views/tile_typical.lib]
set func_sdc constraints/array_top_func.sdc

# Routing layers: signals up to M7 over the tiles, which close M1 to M6, and
# clocks on the wide upper layers
set signal_layers M2-M7
set clock_layers M5-M7

# Floorplan (um). Tiles of a row stand apart by the gap that their facing E
# and W pins need, and the rows meet S edge to S edge across the channel.
# The strips hold the arbiters and refill engines (N and S), the register
# port, BIST, reset synchronizers and W relays (W) and the E relays (E).
set column_gap 2.184
set channel 5.4
set strip_height 10.8
set west_strip 20.16
set east_strip 10.08
set edge_margin 1.08
set sram_halo 1.08
set tap_distance 25

# Macros are found by cell, and the first number in a name is the tile or bank
set tile_cell tile
set data_bank_cell fakeram_256x64
set code_bank_cell fakeram_256x128

# Power grid (um). M7 straps cross each tile column at the tile's own supply
# columns, and the strips at the same pitch. The M8 and M9 mesh has each
# net's straps a mesh step apart, and the bumps sit on it at the mesh pitch.
set m7_width 0.544
set mesh_width 1.6
set mesh_pitch 50.0
set mesh_step 10.0
set sram_m5_strap {width 0.12 spacing 0.072 pitch 2.16}
set sram_m6_strap {width 0.288 spacing 0.096 pitch 2.16}

# Pins on M4 at the W and E edges
set ew_pin_layer M4
set pin_pitch 0.288

set place_density 0.60

# Every endpoint must be timed, the tiles' pins included
set macros_timed 1

# Scan: one chain for each of the 64 tile chains, which the top's own clk flops
# extend behind a lockup latch, and one for the rp_clk flops, so no chain mixes
# clock domains and none passes 1,600 flops
set scan_chains 65
set chain_limit 1600
set lockup_cell DLLx1_ASAP7_75t_R
set port_buffer BUFx2_ASAP7_75t_R
set tile_place_log build/tile/logs/place.log
