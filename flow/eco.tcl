# Timing ECO on the routed database

# Load both corners, as the flow does, and extract the routed wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Report setup at the slow corner and hold at the fast one. With both corners loaded the forwarded
# out_clk mixes their latencies and shows setup misses of about 3 ns on the link outputs, which
# sign-off, one corner at a time, does not see; repair leaves them as they are.
proc report_eco { when } {
  puts "eco: $when"
  report_checks -path_delay max -corner slow -path_group clk -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -corner slow -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 3
}
report_eco before

# Buffer the nets whose routed load breaks the slew or capacitance limits, such as one that
# detours round a macro stack, then size cells on the failing paths
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
# The global router follows the nets that the repairs change from here on, and routes them again
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -verbose

# Repair hold at both corners. The routed clock wires delay the core tree more than the placement
# estimate did, so paths from the shallower link and reset branches lose up to 0.4 ns of hold.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
    dict set changed_names $name 1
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
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]] } {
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

# Route the nets of the pads and SRAMs again too. The router cannot read back its own wires to
# their pins (DRT-1010, non-orthogonal wire) and stops.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![string match sg13g2_IOPad* [$master getName]] } {
    continue
  }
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
report_eco after
write_db $::env(RESULTS_DIR)/5_route.odb
