# Clock tree trial

# Build a tree on the placed database with the slow corner's views alone and write it out
# for scripts/clock_tree.tcl. Run through the flow's 'run' target with CTS_TRIAL_ARGS (the
# clock_tree_synthesis flags), CTS_TRIAL_OUT (the database to write) and, optionally,
# CTS_TRIAL_PRE (a script sourced before the tree is built).
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Apply the trial's own edit
if { [info exists ::env(CTS_TRIAL_PRE)] && $::env(CTS_TRIAL_PRE) ne "" } {
  source $::env(CTS_TRIAL_PRE)
}

# Build the tree
repair_clock_inverters
puts "cts_trial: clock_tree_synthesis $::env(CTS_TRIAL_ARGS)"
clock_tree_synthesis {*}$::env(CTS_TRIAL_ARGS)
write_db $::env(CTS_TRIAL_OUT)
