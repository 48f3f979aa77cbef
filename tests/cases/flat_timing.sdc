# Clock and pin budgets of the flat timing case (ps, fF)
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay -clock clk 200 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out*]
