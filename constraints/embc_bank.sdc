# Bank partition constraints

# Budgets at the bank's pins
#
# Every bank port is registered on both sides of the boundary, so each
# crossing is one register-to-register path of the core clock, split between
# the top and the bank. The top's register sits in the spine. The bank's pins
# lie on its spine-facing edge, so the longest route on the top's side is half
# the 44 um spine plus the 99.5 um of that edge, about 122 um.
#
#   period                                           1250 ps
#   setup uncertainty, 3%                              37.5 ps
#   top launch: clock to output, DFFHQNx2 at SS       100 ps
#   top route: 122 um of M4 to M6, two repeaters       90 ps
#   skew between top and bank registers               100 ps
#   top's share of an input path                      290 ps, budget 300 ps
#   top capture: 122 um route and setup              120 ps
#   skew between bank and top registers               100 ps
#   top's share of an output path                     220 ps, budget 300 ps
#   left inside the bank, pin to register             912 ps
#
# Hold counts from the mean arrival with no credit taken for the top's
# clock-to-output, so the minimum delays are zero.

set period 1250
set input_budget 300
set output_budget 300

# Core clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Drivers and loads
# The top's buffers drive every pin; each output drives up to 20 um of wire
# to the top's first buffer.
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

# Reset and readiness
set_input_delay {*}$outside -max $input_budget [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]
set_output_delay {*}$outside -max $output_budget [get_ports bank_ready]
set_output_delay {*}$outside -min 0 [get_ports bank_ready]

# Lookups and invalidates from the steering stage
set lookups [get_ports {lkq_valid lkq_key* lkq_set* lkq_slot* lkq_tier* inv_valid inv_key* inv_set*}]
set_input_delay {*}$outside -max $input_budget $lookups
set_input_delay {*}$outside -min 0 $lookups
set_output_delay {*}$outside -max $output_budget [get_ports lkq_credit]
set_output_delay {*}$outside -min 0 [get_ports lkq_credit]

# Miss channel to the miss queue
set misses [get_ports {msq_*}]
set_output_delay {*}$outside -max $output_budget $misses
set_output_delay {*}$outside -min 0 $misses
set answers [get_ports {msa_*}]
set_input_delay {*}$outside -max $input_budget $answers
set_input_delay {*}$outside -min 0 $answers

# Fill beats from the miss queue
set fills [get_ports {fil_valid fil_entry* fil_beat* fil_data* fil_last fil_error fil_stale fil_admit fil_set* fil_way* fil_count* fil_slots*}]
set_input_delay {*}$outside -max $input_budget $fills
set_input_delay {*}$outside -min 0 $fills
set_output_delay {*}$outside -max $output_budget [get_ports fil_credit]
set_output_delay {*}$outside -min 0 [get_ports fil_credit]

# Row completions to the bag tracker
set completions [get_ports {don_*}]
set_output_delay {*}$outside -max $output_budget $completions
set_output_delay {*}$outside -min 0 $completions

# Drain requests and partial sums to the combine
set drain_controls [get_ports {drn_req drn_slot* drn_go}]
set_input_delay {*}$outside -max $input_budget $drain_controls
set_input_delay {*}$outside -min 0 $drain_controls
set partials [get_ports {drn_ready prt_*}]
set_output_delay {*}$outside -max $output_budget $partials
set_output_delay {*}$outside -min 0 $partials

# Scan
# The enable is left free in this file, so that shift paths are timed and
# repaired for hold at the functional clock.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
