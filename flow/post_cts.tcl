# Timing repair after the clock tree

source [file join [file dirname [info script]] rebuffer_chains.tcl]

# Read the constraints again with the tree built, so that port budgets follow the clock arrivals
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Pad the early clock branches
source [file join [file dirname [info script]] clock_balance.tcl]

# Report the tree before repair
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup without the chains left by placement. Removing a chain can leave a long net with
# no buffer, so slew and fanout are repaired after each removal. The margin (SETUP_SLACK_MARGIN)
# covers what the global routes take from the datapaths, because the repair on the global routes
# cannot buffer: it strings rebuffer chains there, and removing them crashes the router. The link
# outputs are left out, as on the global routes, since with both corners loaded they show a
# phantom miss of about 3 ns.
set link_outputs [get_ports {out_data* out_valid out_last}]
set_false_path -setup -to $link_outputs
remove_rebuffer_chains
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
if { [remove_rebuffer_chains] > 0 } {
  estimate_parasitics -placement
  repair_design_helper
  repair_timing_helper -setup -skip_buffering
}
unset_path_exceptions -setup -to $link_outputs

# Repair hold with HOLD_SLACK_MARGIN at both corners
set hold_before [llength [get_cells -quiet hold*]]
repair_timing_helper -hold
set hold_cells [llength [get_cells -quiet hold*]]
puts "post_cts: [expr { $hold_cells - $hold_before }] hold cells added, $hold_cells in all"

# Legalize and report
detailed_placement
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew
