# Cluster constraints

set core_period 1250
set fabric_period 2500

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock, asynchronous to the core clock
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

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

# Lookups from the west neighbor
set lookups [get_ports {lkp_valid lkp_data*}]
set_input_delay {*}$core -max 500 $lookups
set_input_delay {*}$core -min 0 $lookups
set_output_delay {*}$core -max 500 [get_ports lkp_ready]
set_output_delay {*}$core -min 0 [get_ports lkp_ready]

# Pooled sums to the east neighbor
set sums [get_ports {sum_valid sum_data* sum_slot* sum_last sum_error}]
set_output_delay {*}$core -max 440 $sums
set_output_delay {*}$core -min 0 $sums
set_input_delay {*}$core -max 440 [get_ports sum_ready]
set_input_delay {*}$core -min 0 [get_ports sum_ready]

# AXI read manager
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_output_delay {*}$core -max 625 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$core -max 625 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs

# Row invalidates
set invalidates [get_ports {inv_valid inv_key*}]
set_input_delay {*}$core -max 560 $invalidates
set_input_delay {*}$core -min 0 $invalidates

# AHB-Lite subordinate and interrupt
# The fabric reset is released synchronously to the fabric clock, as HRESETn is.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Core reset, asynchronous assertion
# The reset has no input delay, because it keeps no relation to the core
# clock. An input delay at the registers' mean clock arrival would add the
# tree's latency to a bound that ignores clock latency.

# Bound the asynchronous core reset to one core period; its release is
# synchronized before any register but the synchronizer's sees it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is not checked on an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# Bound the fabric reset's route into the core domain's synchronizer to one
# fabric period; the synchronizer takes the release on its own.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports fab_rst_n] -to [get_clocks core_clk]
# Removal is not checked on an asynchronous crossing.
set_false_path -hold -from [get_ports fab_rst_n] -to [get_clocks core_clk]

# Clock domain crossings
# Every crossing is a two-flop synchronizer on a level or a handshake that
# holds its data bus stable. Each path is bounded to one core period, so the
# bus settles before the synchronized request or acknowledge is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Bounded as the crossing above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold is not checked across asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Test controls
# test_mode is static in operation, so its bypass of the reset synchronizers
# is timed in the shift mode alone.
set_case_analysis 0 [get_ports test_mode]
# scan_en is left free, so that the flow times and repairs the shift paths at
# the functional clocks. It comes from the chip's test controller, a fifth of
# the period away, and fans out through each partition's own tree. The fabric
# registers take it through the crossing bound above.
set_input_delay {*}$core -max 250 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Scan chains
# Chain 31 is the top's fabric chain; the top's other 31 and the banks' 64
# are core chains. Scan data moves only at the shift clock, but the scan ports
# keep a real budget here, the neighbor's 500 ps, so that their paths through
# the partitions' pins are timed like any other port.
set fabric_chain 31
set core_chains {}
for {set chain 0} {$chain < 96} {incr chain} {
  if {$chain != $fabric_chain} { lappend core_chains $chain }
}
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set fabric_scan_input [get_ports [format {scan_in[%d]} $fabric_chain]]
set fabric_scan_output [get_ports [format {scan_out[%d]} $fabric_chain]]
set_input_delay {*}$fabric -max 500 $fabric_scan_input
set_input_delay {*}$fabric -min 0 $fabric_scan_input
set_output_delay {*}$fabric -max 500 $fabric_scan_output
set_output_delay {*}$fabric -min 0 $fabric_scan_output
