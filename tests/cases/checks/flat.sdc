# Small hierarchy constraints

# A 150 ps clock, well short of the block's clock delay
create_clock -name core_clk -period 150 [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_input_delay -clock core_clk 20 [get_ports data_in]
set_output_delay -clock core_clk 20 [get_ports data_out]
set_load 2 [get_ports data_out]
