# Clock and derates of the case, as the tile's functional SDC sets them
create_clock -name clk -period 1250 [get_ports clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
