# Link port timing at one corner

# Load one corner alone, because a forwarded clock's latency mixes corners in a session with several
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Report the output link against out_clk and the input link against in_clk
puts "links: corner $corner, stage $stage"
foreach delay {max min} {
  report_checks -path_delay $delay -to [get_ports {out_data* out_valid out_last}] -format full_clock_expanded -digits 3
  report_checks -path_delay $delay -from [get_ports {in_data* in_tag* in_valid}] -format full_clock_expanded -digits 3
}

# Report the clock arrival at the divider and every output register
foreach pin [get_pins -quiet {u_core.u_link_tx.out_*/CLK}] {
  puts [format "links: %-50s %7.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
