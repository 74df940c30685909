# Liberty check case

# Clock
create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [get_clocks clk]

# Ports
set_input_delay 100 -clock clk [get_ports {data_in enable}]
set_output_delay 100 -clock clk [get_ports {data_out flag_out}]
set_load 5 [all_outputs]
