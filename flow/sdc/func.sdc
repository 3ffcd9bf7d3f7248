# Kakamega-IFP functional mode

# Core clock
create_clock -name clk -period 8.474 [get_ports clk]

# Input link clock, asynchronous to clk
create_clock -name in_clk -period 40.0 [get_ports in_clk]

# Output link clock
# out_clk is forwarded from a divide-by-two register on clk, so it is defined on its own port and the link data is timed against that pin
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 [get_ports out_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# test_mode = 0 selects in_clk at the link clock mux and the synchronized domain resets
set_case_analysis 0 [get_ports test_mode]
# scan_en = 0 holds every scan flop and clock gate in capture
set_case_analysis 0 [get_ports scan_en]

# Cut the clk input of the link clock mux, which test_mode = 0 already deselects, so that no register reports two clocks
set_disable_timing -from A1 -to X [get_cells u_core.u_link_clk_mux.u_cell]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Input link
set link_inputs [get_ports {in_data* in_tag* in_valid}]
set_input_delay -clock in_clk -max 18.0 $link_inputs
set_input_delay -clock in_clk -min 2.0 $link_inputs

# Link FIFO crossings
# The Gray pointers pass through two-stage synchronizers and the FIFO words are read only after the write pointer has been synchronized, so every path between in_clk and clk is held to one core period and has no hold check
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks in_clk] -to [get_clocks clk]
# Hold is not checked across the asynchronous FIFO
set_false_path -hold -from [get_clocks in_clk] -to [get_clocks clk]
# The read pointer and the core reset reach the link side through synchronizers, bounded like the write side
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks in_clk]
# Hold is not checked across the asynchronous FIFO
set_false_path -hold -from [get_clocks clk] -to [get_clocks in_clk]

# Output link
set link_outputs [get_ports {out_data* out_valid out_last}]
set_output_delay -clock out_clk -max 7.0 $link_outputs
set_output_delay -clock out_clk -min 0.0 $link_outputs

# The output registers load only on the clk edge at which out_clk falls, so data launched with an out_clk rise never exists, and the hold check moves one clk cycle earlier
set_multicycle_path -hold 1 -start \
  -from [get_pins {u_core.u_link_tx.out_data*/CLK u_core.u_link_tx.out_valid*/CLK u_core.u_link_tx.out_last*/CLK}] \
  -to $link_outputs

# Asynchronous inputs
set async_inputs [get_ports {fringe sweep rst_n}]
set_input_delay -clock clk 0.0 $async_inputs

# fringe and sweep enter through two-stage synchronizers and rst_n through the reset synchronizers, so each is held to one core period with no hold check
set_max_delay 8.474 -ignore_clock_latency -from $async_inputs
# No hold check on the asynchronous inputs
set_false_path -hold -from $async_inputs

# Memory test result
set bist_outputs [get_ports {bist_pass bist_fail}]
set_output_delay -clock clk 0.0 $bist_outputs

# bist_pass and bist_fail are static levels that change only at the start and the end of a run, so they get a bound in place of an output delay
set_max_delay 8.474 -ignore_clock_latency -to $bist_outputs

# Scan ports
set_output_delay -clock clk -max 7.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]

# scan_in reaches only the scan data pins, which scan_en = 0 deselects, so holding it hides no functional path
set_case_analysis 0 [get_ports scan_in*]
# scan_out carries chain data only in shift
set_false_path -to [get_ports scan_out*]
