create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 200 -clock clk [get_ports data_in]
set_output_delay 200 -clock clk [get_ports data_out]
set_false_path -from [get_ports data_input]
