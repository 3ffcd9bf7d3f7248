# Hand-off views at one corner

# Load one corner's views alone, so that the timing model carries that corner's delays only
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write the timing model of this corner
write_timing_model -library_name kakamega_ifp_$corner $::env(VIEWS_DIR)/kakamega_ifp_$corner.lib
puts "views: kakamega_ifp_$corner.lib written"

# Write the abstract once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/kakamega_ifp.lef
  puts "views: kakamega_ifp.lef written"
}
