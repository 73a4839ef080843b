set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_en is held high, so every flop takes its chain input, the clock
# gates pass the clock and the SRAM chip enables are low
set_case_analysis 1 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the fakeram views are typical only, so they take twice the OCV of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# pixel input
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_row_end pix_pattern_end}]
set_input_delay {*}$core -max 400 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs

# moment and phase outputs
set record_outputs [get_ports {mom_valid mom_data[*] mom_flags[*] phase_valid phase_data[*]}]
set_output_delay {*}$core -max 550 $record_outputs
set_output_delay {*}$core -min 0 $record_outputs
set ready_inputs [get_ports {mom_ready phase_ready}]
set_input_delay {*}$core -max 550 $ready_inputs
set_input_delay {*}$core -min 0 $ready_inputs

# control ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# chains 0 to 6 run on core_clk and chain 7 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# resets
# both reset pins are asynchronous and enter two-flop synchronizers in
# each domain, so the path to the first stage is bounded instead of
# timed against a clock, and has no hold check; the zero input delay
# only gives the bound a start
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings
# the ring channels hold their data stable and pass a toggle through a
# two-flop synchronizer, so paths between the clocks need only a bound
# below one core_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
