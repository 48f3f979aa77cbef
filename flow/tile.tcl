# Tile settings, by stage of the flow

set design tile
set build build/tile
set macro_lefs {}
set macro_libs {}
set func_sdc constraints/tile_func.sdc

# Floorplan: a square core at this share of the synthesized cell area
set utilization 0.58
set tap_distance 25

# Routing layers: signals up to M6, clocks from M4
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid (um). The straps over the routers' band stand at twice the pitch,
# so that the links keep their M5 and M6 tracks there.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4}
set router_band 0.4

# Supply pins are M6 patches under the top's M7 straps, which cross each
# tile at this many columns a net, symmetric about the tile's centre line.
set supply_columns 8
set patch_length 0.8

# Pins: N and S on M5, E and W on M4, at this pitch in um
set ns_pin_layer M5
set ew_pin_layer M4
set pin_pitch 0.288

# Placement guidance. Global placement holds each region's units in its box
# (shares of the core {x0 y0 x1 y1}), and the boxes go before legalization.
# The routers sit in the middle where the links meet, the core with its
# instruction store to the NW and the FPU to the NE, and the link FIFOs and
# the rest fill the space around them.
set unit_regions {
    routers {u_sw_router u_dyn_router u_rstore} {0.27 0.20 0.73 0.52}
    core    {u_core u_istore}                   {0.00 0.52 0.55 1.00}
    fpu     {u_fpu}                             {0.55 0.52 1.00 1.00}
}
set region_fill 0.85
set place_density 0.70

# Every endpoint must be timed
set macros_timed 1

# Scan: chains stitched by location after the first global placement
set scan_chains 8
set chain_limit 1600
