# Clock tree trial

# Build a tree on the placed database with the slow corner's views alone and write it out
# for scripts/clock_tree.tcl. Run through the flow's 'run' target with CTS_TRIAL_OUT (the
# database to write) and, optionally, CTS_TRIAL_ARGS (the clock_tree_synthesis flags, the
# flow's CTS_ARGS by default), CTS_TRIAL_PRE (a script sourced before the tree is built, such
# as flow/clock_trunk.tcl) and CTS_TRIAL_BALANCE=1 (flow/clock_balance.tcl after the tree).
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
if { [info exists ::env(CTS_TRIAL_ARGS)] && $::env(CTS_TRIAL_ARGS) ne "" } {
  set ::env(CTS_ARGS) $::env(CTS_TRIAL_ARGS)
}

# Apply the trial's own edit
# The flow sources it inside a procedure, whose names do not reach the balancing script
proc trial_pre {} {
  source $::env(CTS_TRIAL_PRE)
}
if { [info exists ::env(CTS_TRIAL_PRE)] && $::env(CTS_TRIAL_PRE) ne "" } {
  trial_pre
}

# Build the tree
repair_clock_inverters
puts "cts_trial: clock_tree_synthesis $::env(CTS_ARGS)"
clock_tree_synthesis {*}$::env(CTS_ARGS)

# Pad the early branches with propagated clocks
if { [info exists ::env(CTS_TRIAL_BALANCE)] && $::env(CTS_TRIAL_BALANCE) } {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  source [file join [file dirname [info script]] clock_balance.tcl]
}
write_db $::env(CTS_TRIAL_OUT)
