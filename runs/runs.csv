run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record,note
regions_overlapping,tile,place,,,,,,,21938,tile_regions.rst,landed units with a stand-in network interface; legalization failed 44079 sites short
regions_disjoint,tile,place,0.0,0.0,,0.0966,,3896.1,23859,tile_regions.rst,landed units with a stand-in network interface; ideal clocks
