# Setup ECO on the routed database

# Load the slow corner alone, because with both corners in one session the forwarded out_clk
# mixes their latencies and shows setup misses on the link outputs that sign-off does not see
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: before"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Buffer the nets whose routed load breaks the slew or capacitance limits, such as one that
# detours round a macro stack, then size cells on the failing paths
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
if { [llength $changed] == 0 } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Legalize the new and resized cells alone, with every other cell locked where it is
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the nets of the new and resized cells again
global_route -start_incremental
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
global_route -end_incremental
puts "eco: $rerouted nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed 1 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report the result on a fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: after"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
write_db $::env(RESULTS_DIR)/5_route.odb
