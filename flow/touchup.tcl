# Touch-up of the ECO stage's routed database: drivers left too weak for their load
#
# The ECO stage buffers every signal net over ECO_WEAK_SLEW (0.7 ns) at the slow corner before it
# routes the whole chip again, and that route moves the slew of a long net. In run f24 four nets
# came out of it between 0.889 and 0.949 ns on sign-off's extraction, over the 0.85 ns that the own
# check weak-drivers holds the final database to. This stage runs in two sessions (TOUCHUP_STEP):
#
#   buffer  reads 5_4_eco_result.odb with the ECO stage's extraction after its route
#           (5_4_eco_<corner>.spef), puts TOUCHUP_BUFFER beside the driver of every signal net with
#           a pin over TOUCHUP_SLEW ns at the slow corner, to take all its loads, legalizes the new
#           cells alone with every other cell locked, fills the rows again and writes
#           5_5_touchup_placed.odb and the nets to route again (5_5_touchup_nets.txt; empty when no
#           net is over the bound). eco/route_changed.py then routes those nets alone.
#   check   reads the result, 5_route.odb, extracts it with the kit's rules as the ECO stage does,
#           and fails on any setup or hold miss at either corner or any buffered net still over
#           TOUCHUP_SLEW.
#
# Left out as in the own check: nets at a port or driven by a pad or a macro, clock nets, and nets of
# hold delay cells (sg13g2_dlygate*), which are slow by design.
#
# The check step also reports the SRAM pins and SRAM-driven gates with no diode within reach
# (flow/macro_diodes.tcl). The stage does not join them to diodes itself: tried on the stopped
# database of run f26's first ECO stage, joining 189 of them changed 370 nets, and
# eco/route_changed.py kept two shorts at an SRAM pin through 64 router iterations.

source $::env(SCRIPTS_DIR)/load.tcl

set step $::env(TOUCHUP_STEP)
set results $::env(RESULTS_DIR)
set bound $::env(TOUCHUP_SLEW)
set nets_file $results/5_5_touchup_nets.txt

proc touchup_read_corners { stem } {
  foreach { corner scale } $::env(ECO_WIRE_CAP_SCALE) {
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    if { ![file readable $spef] } {
      error "touchup: cannot read $spef"
    }
    read_spef -corner $corner $spef
  }
}

# The signal nets with a pin over the bound at the slow corner: a list of {sta_net slew}
proc touchup_weak_nets { bound } {
  set pins [get_pins -hierarchical *]
  set max_count [expr { [llength $pins] + [llength [get_ports *]] }]
  sta::redirect_string_begin
  report_check_types -max_slew -scenes slow -max_count $max_count -digits 4
  set text [sta::redirect_string_end]
  set rows 0
  set worst [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
           -> name limit slew slack] } {
      continue
    }
    incr rows
    if { $slew <= $bound } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } {
      continue
    }
    set key [get_full_name $net]
    if { ![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 1] } {
      dict set worst $key [list $net $slew]
    }
  }
  if { $rows == 0 } {
    error "touchup: the slew report listed no pin"
  }
  if { $rows >= $max_count } {
    error "touchup: the slew report was cut off at $rows rows"
  }
  set weak {}
  dict for { key entry } $worst {
    lassign $entry net slew
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0 } {
      continue
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    set master [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getMaster]
    if { [string match sg13g2_IOPad* [$master getName]] || [$master isBlock]
         || [string match sg13g2_dlygate* [$master getName]] } {
      continue
    }
    lappend weak [list $net $slew]
  }
  puts "touchup: $rows pin slews read, [llength $weak] signal nets over $bound ns at the slow corner"
  return $weak
}

if { $step eq "buffer" } {
  load_design 5_4_eco_result.odb 5_route.sdc
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  touchup_read_corners 5_4_eco
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set weak [touchup_weak_nets $bound]
  set route_names {}
  set new_cells [dict create]
  set index 0
  foreach entry $weak {
    lassign $entry net slew
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lappend route_names [[sta::sta_to_db_net $net] getName]
    lassign [$inst getLocation] x y
    set name touchup_$index
    insert_buffer -buffer_cell $::env(TOUCHUP_BUFFER) -net $net -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name $name -net_name ${name}_net
    # With one load the buffer may not take the given names (RSZ-0069), so find it from its load
    set out_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    set out_driver [$out_net getFirstOutput]
    if { $out_driver eq "NULL" || [[[$out_driver getInst] getMaster] getName] ne $::env(TOUCHUP_BUFFER) } {
      error "touchup: no $::env(TOUCHUP_BUFFER) drives [get_full_name [lindex $loads 0]] after the insertion"
    }
    set name [[$out_driver getInst] getName]
    dict set new_cells $name 1
    lappend route_names [$out_net getName]
    puts "touchup: $name ($::env(TOUCHUP_BUFFER)) takes the [llength $loads] loads of\
      [get_full_name $driver] ([[$inst getMaster] getName], [format %.3f $slew] ns)"
    incr index
  }
  if { $index > 0 } {
    # Legalize the new cells alone, every other cell locked where it is, then fill the rows again
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
  }
  write_db $results/5_5_touchup_placed.odb
  set f [open $nets_file w]
  foreach name $route_names {
    puts $f $name
  }
  close $f
  puts "touchup: $index buffers inserted, [llength $route_names] nets to route again in $nets_file"
} elseif { $step eq "check" } {
  load_design 5_route.odb 5_route.sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $results/5_5_touchup.spef
  foreach { corner scale } $::env(ECO_WIRE_CAP_SCALE) {
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $results/5_5_touchup.spef > $results/5_5_touchup_$corner.spef
    exec grep -q "^\\*C_UNIT $scale PF\$" $results/5_5_touchup_$corner.spef
  }
  touchup_read_corners 5_5_touchup
  # As in the ECO stage: with both corners in one session the forwarded out_clk takes the fast
  # corner's latency against the slow data, a miss that sign-off, one corner at a time, does not see
  set_false_path -setup -to [get_ports {out_data* out_valid out_last}]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay min -scenes fast -format end -group_path_count 5 -digits 3
  set setup_misses [sta::endpoint_violation_count max]
  set hold_misses [sta::endpoint_violation_count min]
  set weak [touchup_weak_nets $bound]
  foreach entry $weak {
    lassign $entry net slew
    puts "touchup: [get_full_name $net] still at [format %.3f $slew] ns"
  }
  source [file join [file dirname [info script]] macro_diodes.tcl]
  set unprotected [macro_diodes_missing]
  puts "touchup: after the touch-up $setup_misses setup and $hold_misses hold misses, [llength $weak] nets over\
    $bound ns, $unprotected SRAM pins or SRAM-driven gates without a diode within reach"
  if { $setup_misses > 0 || $hold_misses > 0 || [llength $weak] > 0 } {
    error "touchup: the touched-up database misses"
  }
} else {
  error "touchup: unknown TOUCHUP_STEP $step"
}
