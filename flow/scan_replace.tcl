# Scan flop replacement

# Swap every flop for its scan twin now, because scan_replace crashes on this kit once the power grid exists
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# Report the flops that are left without a scan input
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL" && [$master findMTerm SCD] == "NULL" } {
    incr plain
  }
}
puts "scan_replace: $plain flops without a scan input"

# Rebind the constraints to the swapped flops. scan_replace leaves an exception that names flop
# pins with an empty list, which write_sdc then writes as a broken command, so drop the exceptions
# at the outputs and read the flow SDC again. Identical exceptions merge.
unset_path_exceptions -setup -to [all_outputs]
unset_path_exceptions -hold -to [all_outputs]
read_sdc $::env(FLOW_SDC)

# Stop on any exception that still has an empty list
set check_file $::env(OBJECTS_DIR)/scan_replace_check.sdc
write_sdc -no_timestamp $check_file
set channel [open $check_file]
set text [read $channel]
close $channel
if { [regexp -- {-(from|through|to) \\\n\s+-} $text] || [regexp -- {-(from|through|to) \\\n\s*$} $text] } {
  error "scan_replace: an exception lost its pins after the scan swap, see $check_file"
}
puts "scan_replace: constraints rebound to the scan flops"
