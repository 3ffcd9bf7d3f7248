# Repair slew, capacitance and fanout, then setup, then hold, on the global routes
#
# Placement estimates each net as a straight tree. Global routing takes some nets of the FFT
# engine's address logic round the east macro stack, where a one-drive gate then meets up to
# 271 fF (5.2 ns of slew in run f11). repair_design resizes or buffers those drivers first. The
# flow's own repair at global route changed over a thousand cells in run f10 and left the detailed
# router with 105 faults over the same stack; the setup repair below, with the link outputs left out
# and without gate cloning, changed about as many on run f12's routes, and the router reached no
# fault.
#
# Setup is then repaired to a margin (GRT_SETUP_MARGIN). Placement estimates the FFT engine's
# control nets at about half their routed load, so the repair after the tree stops with single-drive
# gates on them, and run f12 missed setup by 1.70 ns at sign-off on 450 endpoints. On run f12's
# global routes this step added 1,128 buffers and resized 816 cells, the router reached no fault, and
# sign-off's setup miss fell to 0.72 ns on 120 endpoints, with hold met at every corner after 173
# hold buffers.
#
# Hold is then repaired at both corners to a margin (GRT_HOLD_MARGIN): the routed clock wires delay
# the core tree more than the estimate at the tree did, and run f12 missed hold after routing by up
# to 0.066 ns at the fast corner on 7 endpoints. In a trial on the same tree database this step
# added 168 hold buffers, the router still reached no fault, and sign-off found hold met at the
# fast (+0.015 ns), typical and slow corners.

# It runs at the start of the detailed-route step, on the database that global routing wrote. Run
# as the global-route step's last hook, repair_design stopped with EST-0104 (inconsistent
# parasitics state) after that step's reports. The order below is the one that the flow's own
# repair at global route follows.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# The global routes are close to the final wires, so the margins are below the ones at placement
repair_design -verbose -cap_margin $::env(GRT_CAP_MARGIN) -slew_margin $::env(GRT_SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [dict get $before $name] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
puts "grt_repair: $added cells added, $resized resized"
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators

# Setup, on the parasitics of the global routes, to a margin in ns (GRT_SETUP_MARGIN). The
# link outputs are left out: with the slow and fast corners in one session the forwarded out_clk
# takes the fast corner's latency against the slow data (a miss of about 3 ns that sign-off, one
# corner at a time, does not see), and no repair of the data path can close it.
if { [info exists ::env(GRT_SETUP_MARGIN)] && $::env(GRT_SETUP_MARGIN) ne "" } {
  set link_outputs [get_ports {out_data* out_valid out_last}]
  set_false_path -setup -to $link_outputs
  set before_setup [dict create]
  foreach inst [$block getInsts] {
    dict set before_setup [$inst getName] [[$inst getMaster] getName]
  }
  report_worst_slack -max -digits 3
  report_tns -digits 3
  global_route -start_incremental
  # Size only: buffering here strings rebuffer chains (30 cells and 4 ns on one butterfly path in a
  # trial), and removing them during an incremental global route crashes the router
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning \
    -skip_buffering -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_setup.rpt
  set setup_added 0
  set setup_resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before_setup $name] } {
      incr setup_added
    } elseif { [dict get $before_setup $name] ne [[$inst getMaster] getName] } {
      incr setup_resized
    }
  }
  puts "grt_repair: setup repair added $setup_added cells and resized $setup_resized"
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_tns -digits 3
  unset_path_exceptions -setup -to $link_outputs
}

# Hold, on the parasitics of the repaired routes
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt
set hold_added 0
foreach inst [$block getInsts] {
  if { ![dict exists $before_hold [$inst getName]] } {
    incr hold_added
  }
}
puts "grt_repair: $hold_added hold cells added"
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
