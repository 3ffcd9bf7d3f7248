# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# Read the routed parasitics of each corner, which flow/eco_extract.tcl wrote in its own session
proc read_corners { stem } {
  foreach { corner scale } $::env(ECO_WIRE_CAP_SCALE) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
}
read_corners 5_4_eco_routed

# Leave the link outputs out of setup. With the slow and fast corners in one session the forwarded
# out_clk takes the fast corner's latency against the slow data, a miss of about 3 ns that sign-off,
# one corner at a time, does not see.
set link_outputs [get_ports {out_data* out_valid out_last}]
set_false_path -setup -to $link_outputs

# Report setup at the slow corner, hold at both, and the slew and capacitance limits
proc report_eco { when } {
  puts "eco: $when"
  report_checks -path_delay max -scenes slow -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes slow -format end -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes fast -format end -group_path_count 5 -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -max -digits 3
  report_check_types -max_slew -max_capacitance -violators -digits 3
  puts "eco: $when [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold\
    misses, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

report_eco before

# Record each net's pins and each cell's master, to find what the repairs change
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
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The link's data, valid and last registers drive their output pad and its wire. Setup repair leaves
# the link outputs out (see above), so nothing sizes them: at sign-off of run f15's routed database
# out_data[10]'s sg13g2_sdfrbpq_1 drove 182 fF with 1.14 ns of slew and missed output setup by
# 0.383 ns, with 7.3 ns of output hold to spare. ECO_OUTPUT_REGISTER names the cell they take.
if { [info exists ::env(ECO_OUTPUT_REGISTER)] && $::env(ECO_OUTPUT_REGISTER) ne "" } {
  set output_registers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {u_link_tx[./](out_data|out_valid|out_last)} [$inst getName]]
         && [string match sg13g2_sdfrbpq_* $master] && $master ne $::env(ECO_OUTPUT_REGISTER) } {
      replace_cell [$inst getName] $::env(ECO_OUTPUT_REGISTER)
      incr output_registers
    }
  }
  puts "eco: $output_registers link output registers now $::env(ECO_OUTPUT_REGISTER)"
  if { $output_registers == 0 } {
    error "eco: no link output register found to resize"
  }
}

# Repair slew and capacitance, then setup at the slow corner, then hold at both corners. The global
# router follows every net that the changes make from here on.
remove_fillers
global_route -start_incremental

# Buffer first where the repair cannot buffer on these parasitics (flow/eco_isolate.tcl): the nets
# near a slew limit, and the slow stages on the paths under the setup margin. This comes before the
# repair, since a net that the repair changes loses its extracted parasitics and reads as a wire of
# no length from then on: in a trial that ran it after the setup repair, the repair's resizing and
# pin swaps hid all but one of the paths.
source [file join [file dirname [info script]] eco_isolate.tcl]
set slew_buffers [isolate_slew $::env(ECO_ISOLATE_BUFFER) $::env(ECO_ISOLATE_SLEW) $::env(ECO_WEAK_BUFFER) \
  $::env(ECO_WEAK_SLEW)]
puts "eco: $slew_buffers slew buffers inserted"
set isolated [isolate_loads $::env(ECO_SETUP_MARGIN) $::env(ECO_ISOLATE_STAGE) $::env(ECO_ISOLATE_ENDPOINTS) \
  $::env(ECO_ISOLATE_BUFFER) $::env(ECO_ISOLATE_OFFPATH_BUFFER) $::env(ECO_ISOLATE_OFFPATH_SLACK)]
puts "eco: $isolated isolating buffers inserted"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Diodes beside the SRAM inputs and the gates that SRAM outputs drive, where the floorplan's diodes,
# a tie cell or an earlier diode do not already lie within reach (flow/macro_diodes.tcl)
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] diode_rehome.tcl]
diode_rehome eco
set macro_diodes_added [macro_diodes_complete eco_diode]

# Find the new and resized cells
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    dict set changed_names $name 1
  }
}
puts "eco: [dict size $changed_names] cells added or resized"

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
puts "eco: [llength $macro_diodes_added] diodes added at the SRAMs, [macro_diodes_missing] SRAM pins or\
  SRAM-driven gates without one within reach after legalization"

# Find the wires that end in an extension point. The router writes them at SRAM and pad pins, with
# an extension of 0, but reads the point back as the start of a non-orthogonal wire (DRT-1010) and
# stops, so these nets are routed again as well.
proc has_extension { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_POINT_EXT } {
      return 1
    }
  }
  return 0
}

# Drop the wires of every net whose pins changed or moved, and of every net with an extension point.
# With ECO_REROUTE = all, drop every signal net's wires and keep every guide, so that the router
# routes the whole chip again on the global routes, as in the route stage; with changed, only those
# nets are routed again and the others keep their wires (run e01 left 22 faults that way).
set reroute_all [expr { ![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE) eq "all" }]
set changed_nets 0
set extended_nets 0
set other_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins }]
  foreach pin $pins {
    if { [dict exists $changed_names [lindex [split $pin /] 0]] } {
      set changed 1
      break
    }
  }
  if { $changed } {
    incr changed_nets
  } elseif { [has_extension $wire] } {
    incr extended_nets
  } elseif { $reroute_all } {
    incr other_nets
  } else {
    continue
  }
  odb::dbWire_destroy $wire
}
puts "eco: $changed_nets changed nets, $extended_nets nets with extension points and $other_nets other\
  nets to route again"
global_route -end_incremental

# Break long wires into gates on the global routes, with a margin on the antenna ratios. The detailed
# router's wires differ from the global routes, and the diodes that its repair adds afterwards land
# where the rows have room: in run f17 the five diodes for one flop's D pin (a Metal2 ratio of 372
# against 200) were legalized 57 um away, in the dense rows above an SRAM, and protected nothing, so
# the violation stayed after five rounds. A jumper needs no room in the rows. On run f16's routes
# (trial e06) the check found 5 wires over the ratios less the margin and the repair could place no
# jumper on them; the first detailed route then left 7 antenna violations, which one round of diodes
# cleared. The step stays as that trial ran it.
repair_antennas -jumper_only -iterations 3 -ratio_margin $::env(ECO_ANTENNA_MARGIN)

# Keep the router to the nets without wires by dropping the guides of every net that keeps its own.
# With their guides in place the router assigns tracks to every net again (185,365 vertical wires
# against 6,105 without them).
if { !$reroute_all } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      $net clearGuides
    }
  }
}

# Route, then repair antennas as the flow does
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Stop on any fault the router left; its report is empty when there is none
if { ![file exists $drc_report] || [file size $drc_report] > 0 } {
  write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
  error "eco: the router left faults, see $drc_report"
}

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the result, then report it on a fresh extraction, which rewrites the wires of this session,
# and write that extraction for the touch-up stage. A setup or hold miss in this report does not stop
# the stage: the touch-up stage repairs it on this extraction, routes the nets that it changes alone
# and fails on any miss that its own extraction still shows (flow/touchup.tcl).
write_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach { corner scale } $::env(ECO_WIRE_CAP_SCALE) {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/5_4_eco.spef \
    > $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
read_corners 5_4_eco
report_eco after
puts "eco: 5_route.odb written with [sta::endpoint_violation_count max] setup and\
  [sta::endpoint_violation_count min] hold misses, which the touch-up stage repairs"
