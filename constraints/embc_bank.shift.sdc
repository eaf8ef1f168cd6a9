# Bank partition, scan shift mode

set period 10000
set input_budget 4000
set output_budget 4000

# Shift clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift selected
# The tester holds the enable high for the whole of the shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Memories have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_32x46 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Chains
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional pins, held by the top's registers during the shift
set functional_inputs [get_ports {rst lkq_valid lkq_key* lkq_set* lkq_slot* lkq_tier* inv_* msa_* fil_valid fil_entry* fil_beat* fil_data* fil_last fil_error fil_stale fil_admit fil_set* fil_way* fil_count* fil_slots* drn_req drn_slot* drn_go}]
set_input_delay {*}$outside -max $input_budget $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {bank_ready lkq_credit msq_* fil_credit don_* drn_ready prt_*}]
set_output_delay {*}$outside -max $output_budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
