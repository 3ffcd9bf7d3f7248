# Hand-off constraints of one mode

# Read the mode's constraints on the final database, with the clocks propagated as after the tree
set mode $::env(VIEW_MODE)
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write them out flat, so that mbist no longer sources func.sdc beside it
write_sdc -no_timestamp $::env(VIEWS_DIR)/kakamega_ifp_$mode.sdc
puts "views: kakamega_ifp_$mode.sdc written from [file tail $::env(VIEW_SDC)]"
