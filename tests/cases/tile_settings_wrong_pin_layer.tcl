# Tile settings with the E and W pins on M5, which check-floorplan must refuse
source flow/tile.tcl
set ew_pin_layer M5
