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

# Placement guidance: boxes as shares of the core {x0 y0 x1 y1}, one for each unit
set unit_boxes {
    u_sw_router  {0.30 0.30 0.70 0.70}
    u_dyn_router {0.30 0.30 0.70 0.70}
    u_rstore     {0.15 0.30 0.45 0.70}
    u_core       {0.10 0.55 0.90 1.00}
    u_istore     {0.00 0.60 0.35 1.00}
    u_fpu        {0.45 0.55 1.00 1.00}
    u_net_if     {0.30 0.15 0.80 0.55}
}
set place_density 0.70

# Every endpoint must be timed
set macros_timed 1

# Scan: chains stitched by location after the first global placement
set scan_chains 8
set chain_limit 1600
