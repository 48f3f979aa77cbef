run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record,note
regions_overlapping,tile,place,,,,,,,21938,tile_regions.rst,landed units with a stand-in network interface; legalization failed 44079 sites short
regions_disjoint,tile,place,0.0,0.0,,0.0966,,3896.1,23859,tile_regions.rst,landed units with a stand-in network interface; ideal clocks
first_synthesis,tile,synth,5.0,,,,,3914.9,25859,tile_first_synthesis.rst,STORE_DEPTH 16; slack as synthesis estimates it after layout
first_placement,tile,place,0.0,0.0,,0.0961,,4525.7,27533,tile_first_synthesis.rst,ideal clocks; worst end +78 ps in the FPU
first_placement,array_top,place,0.0,0.0,,,,7144.3,44601,array_top_first_placement.rst,tile abstract without timing; paths through tiles untimed
