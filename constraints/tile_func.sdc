# Tile, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls are held low in functional mode: scan_en would select the
# scan data at every flop, and scan_mode would hold every unit gate open.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads at the pins, as the top's limits give for its own ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Neighbor links on the E, S and W edges
set link_inputs [get_ports -filter "direction == input" {e_* s_* w_*}]
set link_outputs [get_ports -filter "direction == output" {e_* s_* w_*}]
set_input_delay {*}$outside -max 440 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 440 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Memory network on the N edge, and the reset from the clock trunk
set memory_inputs [get_ports -filter "direction == input" {n_* tile_x* tile_y rst_n}]
set memory_outputs [get_ports -filter "direction == output" {n_* ctl_*}]
set_input_delay {*}$outside -max 560 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 560 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Scan chain ends, wired at the top beside the memory network
set_input_delay {*}$outside -max 560 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 560 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
