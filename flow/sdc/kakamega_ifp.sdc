# Kakamega-IFP flow constraints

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
  # Drop the estimate below when this file is read again after the tree is built
  unset_clock_latency -source [get_clocks out_clk]
  set_propagated_clock [all_clocks]
} else {
  # Until the tree is built, give out_clk the delay of its divider and pad (about 6 ns at the slow corner into 10 pF), which the data through the same pad type also sees
  set_clock_latency -source 6.0 [get_clocks out_clk]
}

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

# The link inputs reach registers on clk only while test_mode selects clk for the link, and shift ignores them there
set_false_path -from $link_inputs -to [get_clocks clk]

# Link FIFO crossings
# With test_mode left free the link registers carry both clocks, and every path between in_clk and clk is held to one core period with no hold check, as in operation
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

# Scan ports, with scan_en and test_mode left free so that shift paths get hold repair
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay -clock clk -max 18.0 $scan_inputs
set_input_delay -clock clk -min 2.0 $scan_inputs
set_output_delay -clock clk -max 7.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]

# The scan ports change only at the 20 MHz shift rate, so their setup is taken over five core periods (42.4 ns, under the 50 ns shift period) with hold at the launch edge
set_multicycle_path -setup 5 -from $scan_inputs
# Keep the hold check of the scan inputs at the launch edge
set_multicycle_path -hold 4 -from $scan_inputs
# scan_out is read by the tester at the shift rate, like the scan inputs
set_multicycle_path -setup 5 -to [get_ports scan_out*]
# Keep the hold check of scan_out at the launch edge
set_multicycle_path -hold 4 -to [get_ports scan_out*]

# The scan ports act on the link registers only while test_mode puts them on clk, never on in_clk
set_false_path -from $scan_inputs -to [get_clocks in_clk]
