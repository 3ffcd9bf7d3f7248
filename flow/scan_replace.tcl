# Scan flop replacement

# Swap every flop for its scan twin now, because scan_replace crashes on this kit once the power grid exists
set_dft_config -max_chains 4 -clock_mixing clock_mix
scan_replace

# Report the flops that are left without a scan twin
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL" && [$master findMTerm SCD] == "NULL" } {
    incr plain
  }
}
puts "scan_replace: $plain flops without a scan input"
