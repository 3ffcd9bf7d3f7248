# Placement timing at one corner

# Load one corner's views alone, as sign-off does, so that no corner's latency leaks into another
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast one
puts "corner $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -format full_clock_expanded -digits 3
foreach group {clk out_clk in_clk asynchronous} {
  puts "group $group"
  report_checks -path_delay max -path_group $group -format full_clock_expanded -digits 3
}
report_checks -path_delay min -digits 3
