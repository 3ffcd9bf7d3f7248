# Setup repair after detailed placement

source [file join [file dirname [info script]] rebuffer_chains.tcl]

# Use the fitted wire table again, since the detailed placement step reads the platform's
source $::env(LAYER_PARASITICS_FILE)

# Repair setup with a margin for the tree and the routes
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(PLACE_REPAIR_TNS) \
  -max_utilization 70 -verbose

# Take out the chains that repair left, buffer the nets again for slew and fanout, and size the paths
# again without buffering
if { [remove_rebuffer_chains] > 0 } {
  estimate_parasitics -placement
  repair_design_helper
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(PLACE_REPAIR_TNS) \
    -skip_buffering -max_utilization 70 -verbose
}

# Legalize again
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."

# Report the result at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Join the supply pins of the buffers and ties added since the grid was built
global_connect
