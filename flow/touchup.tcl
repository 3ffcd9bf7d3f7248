# Touch-up of the ECO stage's routed database: timing misses and drivers too weak for their load
#
# The ECO stage repairs on the route stage's extraction and then routes the whole chip again, and
# that route moves the slack and the slew: in run f26 a calibrator path repaired to +0.067 ns ended
# at -0.176 ns and SRAM address pins of u_ifg1 repaired to +0.120 ns of hold ended at -0.074 ns on
# the stage's own extraction, and in run f24 four nets came out between 0.889 and 0.949 ns of slew,
# over the 0.85 ns that the own check weak-drivers holds the final database to. This stage repairs
# those on the extraction after the ECO stage's route and routes only the nets that it changes. It
# runs in sessions of three kinds (TOUCHUP_STEP):
#
#   repair  reads TOUCHUP_INPUT with its extraction TOUCHUP_SPEF_<corner>.spef: in the first pass
#           5_4_eco_result.odb with the ECO stage's extraction after its route (5_4_eco), in a later
#           one the result of the pass before with its check's extraction (5_5_touchup); puts TOUCHUP_BUFFER beside the driver of every signal net with
#           a pin over TOUCHUP_SLEW ns at the slow corner, to take all its loads; repairs setup at
#           the slow corner to TOUCHUP_SETUP_MARGIN and hold at both corners to TOUCHUP_HOLD_MARGIN;
#           joins each SRAM pin or SRAM-driven gate on a changed net that lost its diode to a free
#           diode within reach, or adds one; adds a diode beside each gate on a changed net that
#           lies over TOUCHUP_DIODE_DISTANCE um from its driver with none within reach; legalizes
#           the new and resized cells alone with every
#           other cell locked, fills the rows again and writes 5_5_touchup_placed.odb and the nets
#           to route again (5_5_touchup_nets.txt; empty when nothing changed). eco/route_changed.py
#           then routes those nets alone, with every other net's wiring held.
#   antenna runs only when eco/route_changed.py leaves a net over an antenna ratio: puts a diode
#           beside each gate over a ratio in its result, legalizes the diodes alone and lists their
#           nets, which eco/route_changed.py routes again (TOUCHUP_ANTENNA_ROUNDS rounds at most).
#   check   reads the result, 5_route.odb, extracts it with the kit's rules as the ECO stage does,
#           and fails on any setup or hold miss at either corner or any net over TOUCHUP_SLEW; the
#           stage then runs another pass, up to TOUCHUP_PASSES.
#
# The repairs read the extraction for every net they leave alone. A net that they change loses its
# extracted parasitics, and the repairs read it from its placement (estimate_parasitics -placement
# runs before the extraction is read, which then stands for every other net): with no estimate the
# ECO stage read such nets as wires of no length (EST-0027).
#
# Left out of the slew bound as in the own check: nets at a port or driven by a pad or a macro, clock
# nets, and nets of hold delay cells (sg13g2_dlygate*), which are slow by design.
#
# The check step also reports the SRAM pins and SRAM-driven gates with no diode within reach
# (flow/macro_diodes.tcl). The repair step joins diodes only on the nets it changes: joining all 189
# unprotected pins of run f26's first ECO stage changed 370 nets, and eco/route_changed.py kept two
# shorts at an SRAM pin through 64 router iterations.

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

# Each net's pins as {instance/pin ...} and each cell's master, to find what the repairs change
proc touchup_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Join each SRAM pin or SRAM-driven gate on the named nets that has no diode within reach to the
# nearest SRAM diode within reach that protects nothing where it stands (as diode_rehome in
# flow/diode_rehome.tcl, for these nets alone), or add a diode for it; returns the nets that changed
# and the new diodes
proc touchup_diodes { net_names } {
  set block [ord::get_db_block]
  set reach [expr { round($::macro_diode_radius * [$block getDbUnitsPerMicron]) }]
  lassign [macro_diode_targets] inputs driven
  set wanted {}
  foreach iterm [concat $inputs $driven] {
    if { [[$iterm getNet] getName] in $net_names
         && ![macro_diode_protected $iterm $reach [expr { $iterm in $inputs }]] } {
      lappend wanted $iterm
    }
  }
  set changed {}
  set added {}
  if { [llength $wanted] == 0 } {
    puts "touchup: no SRAM pin or SRAM-driven gate on a changed net without a diode"
    return [list $changed $added]
  }
  set targets [concat $inputs $driven]
  set free {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::macro_diode_cell || ![$inst isPlaced]
         || ![regexp {^(sram|eco)_diode_\d+$} [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set net [[$inst findITerm A] getNet]
    set serves 0
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { $iterm in $targets } {
          lassign [macro_diode_pin_xy $iterm] px py
          if { abs($cx - $px) + abs($cy - $py) <= $reach } {
            set serves 1
            break
          }
        }
      }
    }
    if { !$serves } {
      lappend free [list $inst $cx $cy]
    }
  }
  foreach iterm $wanted {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [macro_diode_pin_xy $iterm] px py
    set best -1
    set best_distance 0
    set index 0
    foreach entry $free {
      lassign $entry inst cx cy
      set distance [expr { abs($cx - $px) + abs($cy - $py) }]
      if { $distance <= $reach && ($best < 0 || $distance < $best_distance) } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if { $best >= 0 } {
      set diode [lindex $free $best 0]
      set free [lreplace $free $best $best]
      set pin [$diode findITerm A]
      if { [$pin getNet] ne "NULL" } {
        lappend changed [[$pin getNet] getName]
        $pin disconnect
      }
      $pin connect [$iterm getNet]
      puts "touchup: [$diode getName] joins $pin_name at\
        [format %.1f [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]] um"
    } else {
      set diode [macro_diode_add $iterm touchup_diode [llength $added]]
      lappend added $diode
      puts "touchup: [$diode getName] added for $pin_name"
    }
    lappend changed [[$iterm getNet] getName]
  }
  global_connect
  return [list [lsort -unique $changed] $added]
}

# A diode beside each gate on the named nets that lies over TOUCHUP_DIODE_DISTANCE um (Manhattan)
# from its driver with no diode within reach. eco/route_changed.py routes the nets without the
# flow's antenna repair, which would add cells: in a trial on run f26's ECO database the weak-driver
# buffer touchup_13 drove one flop input 254 um away, and the route left it at a ratio of 203.3
# against 200. Returns the new diodes.
proc touchup_far_diodes { net_names distance start } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr { round($distance * $dbu) }]
  set reach [expr { round($::macro_diode_radius * $dbu) }]
  set added {}
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [macro_diode_pin_xy $driver] dx dy
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm getIoType] ne "INPUT" || [macro_diode_is_macro $inst]
           || [[$inst getMaster] getName] eq $::macro_diode_cell } {
        continue
      }
      lassign [macro_diode_pin_xy $iterm] px py
      if { abs($px - $dx) + abs($py - $dy) <= $far || [macro_diode_protected $iterm $reach 0] } {
        continue
      }
      set diode [macro_diode_add $iterm touchup_diode [expr { $start + [llength $added] }]]
      lappend added $diode
      puts "touchup: [$diode getName] added for [$inst getName]/[[$iterm getMTerm] getName],\
        [format %.1f [expr { double(abs($px - $dx) + abs($py - $dy)) / $dbu }]] um from its driver"
    }
  }
  global_connect
  return $added
}

if { $step eq "repair" } {
  load_design $::env(TOUCHUP_INPUT) 5_route.sdc
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  # Placement estimates first, for the nets that the repairs change; the extraction then stands for
  # every other net
  estimate_parasitics -placement
  touchup_read_corners $::env(TOUCHUP_SPEF)
  # As in the ECO stage: with both corners in one session the forwarded out_clk takes the fast
  # corner's latency against the slow data, a miss that sign-off, one corner at a time, does not see
  set_false_path -setup -to [get_ports {out_data* out_valid out_last}]
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins_before [$net getName] [touchup_net_pins $net]
    }
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "touchup: before the repairs [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold misses"

  # Drivers too weak for their load
  set weak [touchup_weak_nets $bound]
  set index 0
  foreach entry $weak {
    lassign $entry net slew
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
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
    puts "touchup: [[$out_driver getInst] getName] ($::env(TOUCHUP_BUFFER)) takes the [llength $loads] loads of\
      [get_full_name $driver] ([[$inst getMaster] getName], [format %.3f $slew] ns)"
    incr index
  }
  puts "touchup: $index weak-driver buffers inserted"

  # Setup at the slow corner, then hold at both corners
  repair_timing -setup -setup_margin $::env(TOUCHUP_SETUP_MARGIN) -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $::env(TOUCHUP_HOLD_MARGIN) -verbose
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "touchup: after the repairs, on their estimates, [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold misses"

  # The nets whose pins changed, and the new and resized cells
  set changed_names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
      dict set changed_names $name 1
    }
  }
  proc touchup_changed_nets { block pins_before changed_names } {
    set names {}
    foreach net [$block getNets] {
      if { [$net isSpecial] } {
        continue
      }
      set name [$net getName]
      set pins [touchup_net_pins $net]
      if { [llength $pins] < 2 } {
        continue
      }
      set changed [expr { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins }]
      foreach pin $pins {
        if { [dict exists $changed_names [lindex [split $pin /] 0]] } {
          set changed 1
          break
        }
      }
      if { $changed } {
        lappend names $name
      }
    }
    return $names
  }
  set route_names [touchup_changed_nets $block $pins_before $changed_names]

  # Diodes for the SRAM pins on those nets
  source [file join [file dirname [info script]] macro_diodes.tcl]
  lassign [touchup_diodes $route_names] diode_nets diodes_added
  set diodes_added [concat $diodes_added \
    [touchup_far_diodes $route_names $::env(TOUCHUP_DIODE_DISTANCE) [llength $diodes_added]]]
  foreach diode $diodes_added {
    dict set changed_names [$diode getName] 1
  }
  puts "touchup: [dict size $changed_names] cells added or resized, [llength $diodes_added] of them diodes"

  if { [dict size $changed_names] > 0 } {
    # Legalize the new and resized cells alone, every other cell locked where it is, then fill the
    # rows again
    remove_fillers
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
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    puts "touchup: [macro_diodes_missing] SRAM pins or SRAM-driven gates without a diode within reach\
      after legalization"
  }
  # Legalization moves only the changed cells, whose nets are listed already
  set route_names [lsort -unique [concat [touchup_changed_nets $block $pins_before $changed_names] $diode_nets]]
  write_db $results/5_5_touchup_placed.odb
  set f [open $nets_file w]
  foreach name $route_names {
    if { [$block findNet $name] ne "NULL" } {
      puts $f $name
    }
  }
  close $f
  puts "touchup: [llength $route_names] nets to route again in $nets_file"
} elseif { $step eq "antenna" } {
  # eco/route_changed.py left a net over an antenna ratio: it may route again a held net that its
  # router met in a fault, which the repair step's diodes do not cover (run f26: an ECO stage net to
  # a flop input at 204.8 against 200). Put a diode beside each gate over the ratio, legalize
  # the diodes alone, and list their nets for eco/route_changed.py to route again.
  load_design 5_route.odb 5_route.sdc
  source [file join [file dirname [info script]] macro_diodes.tcl]
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/5_5_touchup_antennas.rpt
  file delete $report
  check_antennas -report_file $report
  if { ![file exists $report] } {
    error "touchup: check_antennas wrote no report"
  }
  set f [open $report r]
  set pin ""
  set gates {}
  while { [gets $f line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> name] } {
      set pin $name
    } elseif { [string match "*(VIOLATED)*" $line] && $pin ne "" && $pin ni $gates } {
      lappend gates $pin
    }
  }
  close $f
  if { [llength $gates] == 0 } {
    error "touchup: eco/route_changed.py failed, but check_antennas finds no gate over a ratio"
  }
  set added {}
  set route_names {}
  foreach pin $gates {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      error "touchup: no instance for the antenna report's pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "touchup: no connected pin for the antenna report's pin $pin"
    }
    set diode [macro_diode_add $iterm touchup_antenna_diode [llength $added]]
    lappend added $diode
    lappend route_names [[$iterm getNet] getName]
    puts "touchup: [$diode getName] added beside $pin"
  }
  global_connect
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $added } {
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
  write_db $results/5_5_touchup_antenna.odb
  set f [open $results/5_5_touchup_antenna_nets.txt w]
  foreach name [lsort -unique $route_names] {
    puts $f $name
  }
  close $f
  puts "touchup: [llength $added] diodes at gates over an antenna ratio, [llength [lsort -unique $route_names]]\
    nets to route again"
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
