# Kakamega-IFP scan shift mode

# Shift clock
create_clock -name clk -period 50.0 [get_ports clk]

# Output link clock
# The divider keeps running during shift, so out_clk is still defined on its port, at half the shift clock
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 [get_ports out_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls
# test_mode = 1 selects clk at the link clock mux, so every scan flop shifts on clk, and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that shift (scan_en = 1) and capture (scan_en = 0) are both timed at the
# shift clock. In capture the link_rx flops run on clk, and their paths into the core are
# same-clock paths that no other mode times for hold.

# in_clk is held by the tester and reaches only the input of the link clock mux that test_mode = 1 deselects
set_case_analysis 0 [get_ports in_clk]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan ports
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay -clock clk -max 18.0 $scan_inputs
set_input_delay -clock clk -min 2.0 $scan_inputs
set_output_delay -clock clk -max 7.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]

# Other outputs
set other_outputs [get_ports {out_data* out_valid out_last bist_pass bist_fail}]
set_output_delay -clock clk -max 7.0 $other_outputs
set_output_delay -clock clk -min 0.0 $other_outputs

# The output link and BIST result registers shift chain data during shift, and the tester samples only scan_out
set_false_path -to $other_outputs

# Link and asynchronous inputs
set async_inputs [get_ports {in_data* in_tag* in_valid fringe sweep rst_n}]
set_input_delay -clock clk 0.0 $async_inputs

# The link inputs reach only capture flops, which take their scan input during shift, and fringe, sweep and rst_n stay asynchronous, so each is held to one core period with no hold check
set_max_delay 8.474 -ignore_clock_latency -from $async_inputs
# No hold check on the link and asynchronous inputs
set_false_path -hold -from $async_inputs
