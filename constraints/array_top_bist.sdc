# Array top, memory BIST mode (ps, fF)

# Core clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 37 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name rp_clk -period 10000 [get_ports rp_clk]
set_clock_uncertainty -setup 37 [get_clocks rp_clk]
set_clock_uncertainty -hold 8 [get_clocks rp_clk]

# BIST runs at the core clock with the SRAMs handed to its sequencer, so
# bist_mode is held high, and the scan controls are held low as in functional
# mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 1 [get_ports bist_mode]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% either way
# (218 ps clock-to-output becomes 240 ps)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival rp_clk]

# Array edge links to the chip's I/O and DMA blocks, and the edge resets
set edge_inputs [get_ports -filter "direction == input" {w0_* w1_* e0_* e1_*}]
set edge_outputs [get_ports -filter "direction == output" {w0_* w1_* e0_* e1_*}]
set_input_delay {*}$core_outside -max 440 $edge_inputs
set_input_delay {*}$core_outside -min 0 $edge_inputs
set_output_delay {*}$core_outside -max 440 $edge_outputs
set_output_delay {*}$core_outside -min 0 $edge_outputs

# BIST status, read by the tester
set_output_delay {*}$core_outside -max 560 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0 [get_ports {bist_done bist_fail}]

# Scan chain ends. Chains 0 to 63 shift on clk, and chain 64, which holds
# the register port's flops, on rp_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 64} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 560 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 560 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$port_outside -max 560 [get_ports {scan_in[64]}]
set_input_delay {*}$port_outside -min 0 [get_ports {scan_in[64]}]
set_output_delay {*}$port_outside -max 560 [get_ports {scan_out[64]}]
set_output_delay {*}$port_outside -min 0 [get_ports {scan_out[64]}]

# Register port pins, synchronous to rp_clk, with 40% of its period outside
set host_inputs [get_ports {rp_req rp_we rp_addr* rp_wdata*}]
set host_outputs [get_ports {rp_ack rp_rdata* rp_err}]
set_input_delay {*}$port_outside -max 4000 $host_inputs
set_input_delay {*}$port_outside -min 0 $host_inputs
set_output_delay {*}$port_outside -max 4000 $host_outputs
set_output_delay {*}$port_outside -min 0 $host_outputs

# rst_n and rp_rst_n are asynchronous at the pins and enter two-flop reset
# synchronizers, which take any arrival. The bound keeps each wire to the
# first stage within one core period, and hold has nothing to check.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_n rp_rst_n}]
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]

# The register port carries each access between rp_clk and clk by a
# four-phase handshake through two-flop synchronizers, with address, data and
# the reply held stable while the request or acknowledge is up, and each reset
# crosses through a synchronizer of its own. A crossing path then needs only a
# bound of one core period, so that held words settle before the synchronized
# handshake reaches the register that takes them. Hold is not checked across.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
