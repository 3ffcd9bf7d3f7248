# ECO 1: buffer the new and changed nets before they are routed

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN_ODB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Nets whose pins are those of the start database keep their routes, and their cells stay as they
# are: only the new and changed nets and the new cells may be repaired
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_ODB)
set start_block [[$start_db getChip] getBlock]

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set held_nets 0
set open_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set start_net [$start_block findNet [$net getName]]
  if { $start_net ne "NULL" && [net_pins $net] eq [net_pins $start_net] } {
    set_dont_touch [sta::find_net [$net getName]]
    incr held_nets
  } else {
    lappend open_nets $net
  }
}
# A start cell on a changed net stays free, since buffering that net moves its pins
set open_cells [dict create]
foreach net $open_nets {
  foreach iterm [$net getITerms] {
    dict set open_cells [[$iterm getInst] getName] 1
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$start_block findInst $name] ne "NULL" && [[$inst getMaster] getType] eq "CORE"
       && ![dict exists $open_cells $name] } {
    set_dont_touch [sta::find_instance $name]
    incr held_cells
  }
}
puts "eco1_buffer: $held_nets nets and $held_cells cells held, [llength $open_nets] new or changed nets"

# Estimate every net from placement with the fitted layer capacitance. The new nets have no wires
# yet, and read as wires of no length on the global routes or the extraction.
estimate_parasitics -placement

proc report_new { when } {
  puts "eco1_buffer: $when"
  report_checks -path_delay max -through [get_pins u_core.u_link_tx.status_entry*/D] -format end \
    -group_path_count 5 -digits 3
  report_checks -path_delay max -through [get_pins u_core.u_link_tx.stage_data*/D] -format end \
    -group_path_count 5 -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  puts "eco1_buffer: $when [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
    misses, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance and\
    [sta::max_fanout_violation_count] fanout misses"
}

report_new "before buffering"

# The ECO's buffering starts from buf_2. Run e10's worst paths went through trees of buf_1 at fanouts of
# 6 to 8 on 50 to 80 fF of wire, 0.42 to 0.58 ns a level over 11 to 14 levels; the routed wires held
# 15 to 25% more capacitance than the placement estimate, and each buf_1 level took 0.05 to 0.09 ns more
# than estimated
foreach cell $::env(ECO_DONT_USE_BUFFERS) {
  set_dont_use [get_lib_cells */$cell]
}

# Buffer the long nets at the driver and along the way, then setup on the new paths
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
  -max_wire_length $::env(ECO_MAX_WIRE) -verbose
puts "eco1_buffer: [expr { [llength [$block getInsts]] - $cells_before }] cells inserted"

report_new "after buffering"

# Setup on the new paths: the fanout trees that repair_design builds string half a nanosecond of
# buffers on the status-word select; resizing, removing and adding buffers on the new and changed
# nets takes that back (start cells and nets stay held). The margin covers the placement estimate's
# error: run e10's worst path was estimated at +0.266 ns here and routed at -0.397 ns. The repair
# may add at most ECO_REPAIR_BUFFER_PERCENT of the design's cells as buffers, so that the ECO keeps
# within its budget of added cells. Pin swaps are left out: one tried to move a pin of a held net
# (ODB-0372) when the margin took in the held paths near it.
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap \
  -max_buffer_percent $::env(ECO_REPAIR_BUFFER_PERCENT) -verbose
puts "eco1_buffer: [expr { [llength [$block getInsts]] - $cells_before }] cells inserted by the setup repair"

report_new "after the setup repair"

# Start cells that the repairs resized: they may move in legalizing (a larger cell may not fit where
# it was), and their nets are routed again, since their pins' shapes changed
proc resized { inst } {
  set start_inst [$::start_block findInst [$inst getName]]
  return [expr { $start_inst ne "NULL" && [[$start_inst getMaster] getName] ne [[$inst getMaster] getName] }]
}
set resized_nets [dict create]
set resized_count 0
foreach inst [$block getInsts] {
  if { [resized $inst] } {
    incr resized_count
    puts "eco1_buffer: start cell [$inst getName] resized to [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set resized_nets [$net getName] 1
      }
    }
  }
}
puts "eco1_buffer: $resized_count start cells resized, [dict size $resized_nets] nets on them"

# Legalize the new and resized cells alone, with every other start cell locked where it is
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [$start_block findInst [$inst getName]] ne "NULL"
       && ![resized $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net that the changes left with fewer than two pins keeps no wires: its old wiring still reaches
# the pins it lost. Runs e08 and e09 kept the wires of a release hold buffer's net to the scan input
# that the chain stitching took from it, and that input's new net shorted with them on Via1.
set stripped 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 || [$net getWire] eq "NULL" } {
    continue
  }
  set start_net [$start_block findNet [$net getName]]
  if { $start_net eq "NULL" || [net_pins $net] ne [net_pins $start_net] } {
    puts "eco1_buffer: wires of [$net getName] removed, since it kept [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }] pin"
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco1_buffer: $stripped nets left with fewer than two pins lost their wires"

# List the nets to route again: new nets and nets whose pins changed
set routed 0
set channel [open $::env(ECO_NET_LIST) w]
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  set start_net [$start_block findNet [$net getName]]
  if { $start_net eq "NULL" || [net_pins $net] ne [net_pins $start_net]
       || [dict exists $resized_nets [$net getName]] } {
    puts $channel [$net getName]
    incr routed
  }
}
close $channel
puts "eco1_buffer: $routed nets to route, listed in $::env(ECO_NET_LIST)"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT_ODB)
