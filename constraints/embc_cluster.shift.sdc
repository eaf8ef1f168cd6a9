# Cluster, scan shift mode

set period 10000
set input_budget 4000
set output_budget 4000

# Shift clocks, one for each domain's chains
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name fab_clk -period $period [get_ports fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Shift selected
# The tester holds both for the whole of the shift; test_mode bypasses the
# reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The sketch memories have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# Chains
# Chain 31 is the top's fabric chain, every other one a core chain.
set fabric_chain 31
set core_chains {}
for {set chain 0} {$chain < 96} {incr chain} {
  if {$chain != $fabric_chain} { lappend core_chains $chain }
}
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max $input_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $output_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set fabric_scan_input [get_ports [format {scan_in[%d]} $fabric_chain]]
set fabric_scan_output [get_ports [format {scan_out[%d]} $fabric_chain]]
set_input_delay {*}$fabric -max $input_budget $fabric_scan_input
set_input_delay {*}$fabric -min 0 $fabric_scan_input
set_output_delay {*}$fabric -max $output_budget $fabric_scan_output
set_output_delay {*}$fabric -min 0 $fabric_scan_output

# Functional ports of the core domain, held by the tester
set core_inputs [get_ports {core_rst_n lkp_valid lkp_data* sum_ready axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast inv_valid inv_key*}]
set_input_delay {*}$core -max $input_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {lkp_ready sum_valid sum_data* sum_slot* sum_last sum_error axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_output_delay {*}$core -max $output_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Functional ports of the fabric domain, held by the tester
set fabric_inputs [get_ports {fab_rst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max $input_budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_output_delay {*}$fabric -max $output_budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Core reset, asynchronous assertion
# The tester holds it released through the shift; bound it as in the
# functional mode.
set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is not checked on an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# Clock domain crossings
# Functional crossings stay bounded in this mode too, to one shift period.
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Bounded as the crossing above.
set_max_delay $period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
