# Antenna diodes at the SRAMs
#
# A gate inside an SRAM already carries the macro's own Metal1 and Metal2 (up to 41% of the kit's
# ratio of 200 on some inputs), and its driver joins it only through the metal that reaches the
# driver, so a route that climbs above Metal2 between them leaves the gate with its whole Metal2
# share unprotected. check_antennas does not see the metal and gates inside the macros. A diode beside
# each SRAM input joins the gate on the pin's own layer. A gate that an SRAM output drives gets a
# diode beside it too, since that driver joins the net only at the macro's pin.
#
# macro_diodes_floorplan places a diode in the rows in front of each SRAM input that a logic cell
# drives, at the end of the floorplan, and fixes it there, so that placement keeps the room. Clock
# inputs are left to the ECO stage, since the clock tree moves their loads to new nets, and tied
# inputs have their tie cell, whose driver is a diffusion like the diode's.
#
# macro_diodes_complete, run in the ECO stage after its repairs and in the touch-up stage, adds a
# diode wherever one is missing: an SRAM input with no diode and no tie cell within DIODE_RADIUS, or a
# gate driven by an SRAM output with no diode within DIODE_RADIUS. It returns the new instances, which
# the caller legalizes.

set ::macro_diode_cell sg13g2_antennanp
set ::macro_diode_radius 25.0

proc macro_diode_master {} {
  set master [[ord::get_db] findMaster $::macro_diode_cell]
  if { $master eq "NULL" } {
    error "macro_diodes: no master $::macro_diode_cell"
  }
  return $master
}

# Centre of a pin, in database units
proc macro_diode_pin_xy { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

proc macro_diode_is_macro { inst } {
  return [expr { [[$inst getMaster] getType] eq "BLOCK" }]
}

# The SRAM inputs on signal nets, and the cell inputs that an SRAM output drives
proc macro_diode_targets {} {
  set inputs {}
  set driven {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![macro_diode_is_macro $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm getIoType] eq "INPUT" } {
        lappend inputs $iterm
      } elseif { [$iterm getIoType] eq "OUTPUT" } {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if { [$load isInputSignal] && ![macro_diode_is_macro $load_inst]
               && [[$load_inst getMaster] getName] ne $::macro_diode_cell } {
            lappend driven $load
          }
        }
      }
    }
  }
  return [list $inputs $driven]
}

# The driver of a net when it is a tie cell, else NULL
proc macro_diode_tie { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return $iterm
    }
  }
  return "NULL"
}

# Whether a diode (or, with ties, a tie cell driving the net) lies within the radius of a pin
proc macro_diode_protected { iterm radius with_ties } {
  set net [$iterm getNet]
  lassign [macro_diode_pin_xy $iterm] px py
  foreach other [$net getITerms] {
    set inst [$other getInst]
    set name [[$inst getMaster] getName]
    if { $name ne $::macro_diode_cell && !($with_ties && [$other isOutputSignal] && [string match sg13g2_tie* $name]) } {
      continue
    }
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { abs($cx - $px) + abs($cy - $py) <= $radius } {
      return 1
    }
  }
  return 0
}

# A diode on the net of a pin, at the pin's centre, or pushed out of the macro to the edge its pin
# lies on when the pin is an SRAM's; detailed placement then moves it to a free site
proc macro_diode_add { iterm prefix index } {
  set block [ord::get_db_block]
  set master [macro_diode_master]
  lassign [macro_diode_pin_xy $iterm] x y
  set inst [$iterm getInst]
  if { [macro_diode_is_macro $inst] } {
    set box [$inst getBBox]
    set reach [expr { round(($::macro_diode_halo + 2.0) * [$block getDbUnitsPerMicron]) }]
    set edges [list [expr { $x - [$box xMin] }] west [expr { [$box xMax] - $x }] east \
      [expr { $y - [$box yMin] }] south [expr { [$box yMax] - $y }] north]
    switch [lindex [lsort -stride 2 -index 0 -integer $edges] 1] {
      west  { set x [expr { [$box xMin] - $reach }] }
      east  { set x [expr { [$box xMax] + $reach }] }
      south { set y [expr { [$box yMin] - $reach }] }
      north { set y [expr { [$box yMax] + $reach }] }
    }
  }
  set name "${prefix}_$index"
  while { [$block findInst $name] ne "NULL" } {
    incr index
    set name "${prefix}_$index"
  }
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect [$iterm getNet]
  $diode setOrient R0
  $diode setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $diode setPlacementStatus PLACED
  return $diode
}

# Halo kept free of cells around each SRAM, in um (MACRO_PLACE_HALO)
set ::macro_diode_halo [lindex $::env(MACRO_PLACE_HALO) 0]

# Free sites at the floorplan, where only the fixed cells (tap cells and diodes) hold rows. Each row is
# {ylo yhi xlo xhi site_width orient} with its taken spans; rows under a macro or its halo take none.
proc macro_diode_rows {} {
  set block [ord::get_db_block]
  set halo [expr { round($::macro_diode_halo * [$block getDbUnitsPerMicron]) }]
  set keepouts {}
  foreach inst [$block getInsts] {
    if { [macro_diode_is_macro $inst] } {
      set box [$inst getBBox]
      lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach keepout $keepouts {
      lassign $keepout kx1 ky1 kx2 ky2
      if { $ky1 < [$box yMax] && $ky2 > [$box yMin] } {
        lappend taken [list $kx1 $kx2]
      }
    }
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] \
      [$row getOrient] $taken]
  }
  foreach inst [$block getInsts] {
    if { [macro_diode_is_macro $inst] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED} } {
      continue
    }
    set rows [macro_diode_take $rows [$inst getBBox]]
  }
  return $rows
}

proc macro_diode_take { rows box } {
  set result {}
  foreach row $rows {
    lassign $row ylo yhi xlo xhi width orient taken
    if { [$box yMin] < $yhi && [$box yMax] > $ylo } {
      lappend taken [list [$box xMin] [$box xMax]]
    }
    lappend result [list $ylo $yhi $xlo $xhi $width $orient $taken]
  }
  return $result
}

# The free site nearest a point for a cell of a width, as {x y orient cost}, within a reach
proc macro_diode_site { rows x y cell_width reach } {
  set best {}
  foreach row $rows {
    lassign $row ylo yhi xlo xhi width orient taken
    set dy [expr { abs(($ylo + $yhi) / 2 - $y) }]
    if { $dy > $reach || ($best ne {} && $dy >= [lindex $best 3]) } {
      continue
    }
    set start [expr { $xlo + round(double($x - $cell_width / 2 - $xlo) / $width) * $width }]
    for { set step 0 } { $step * $width <= $reach } { incr step } {
      foreach cx [list [expr { $start + $step * $width }] [expr { $start - $step * $width }]] {
        if { $cx < $xlo || $cx + $cell_width > $xhi } {
          continue
        }
        set free 1
        foreach span $taken {
          if { $cx < [lindex $span 1] && $cx + $cell_width > [lindex $span 0] } {
            set free 0
            break
          }
        }
        set cost [expr { abs($cx + $cell_width / 2 - $x) + $dy }]
        if { $free && ($best eq {} || $cost < [lindex $best 3]) } {
          set best [list $cx $ylo $orient $cost]
        }
      }
      if { $best ne {} && $step * $width + $dy > [lindex $best 3] } {
        break
      }
    }
  }
  return $best
}

proc macro_diodes_floorplan {} {
  set block [ord::get_db_block]
  set master [macro_diode_master]
  set reach [expr { round($::macro_diode_radius * [$block getDbUnitsPerMicron]) }]
  lassign [macro_diode_targets] inputs driven
  set rows [macro_diode_rows]
  set diodes 0
  set clocks 0
  set tied 0
  set far 0
  foreach iterm $inputs {
    if { [string match *CLK [[$iterm getMTerm] getName]] } {
      incr clocks
      continue
    }
    if { [macro_diode_tie [$iterm getNet]] ne "NULL" } {
      incr tied
      continue
    }
    set diode [macro_diode_add $iterm sram_diode $diodes]
    incr diodes
    set box [$diode getBBox]
    set site [macro_diode_site $rows [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }] [$master getWidth] $reach]
    if { $site eq {} } {
      puts "macro_diodes: no free site within $::macro_diode_radius um of the row in front of\
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr far
      continue
    }
    lassign $site sx sy orient
    $diode setOrient $orient
    $diode setLocation $sx $sy
    $diode setPlacementStatus FIRM
    set rows [macro_diode_take $rows [$diode getBBox]]
  }
  global_connect
  set unprotected 0
  foreach iterm $inputs {
    if { [string match *CLK [[$iterm getMTerm] getName]] || [macro_diode_tie [$iterm getNet]] ne "NULL" } {
      continue
    }
    if { ![macro_diode_protected $iterm $reach 0] } {
      incr unprotected
    }
  }
  puts "macro_diodes: $diodes diodes fixed in front of [llength $inputs] SRAM inputs; $tied tied and\
    $clocks clock inputs left to the ECO stage; $far without a site, $unprotected beyond\
    $::macro_diode_radius um of their pin"
  if { $far > 0 || $unprotected > 0 } {
    error "macro_diodes: [expr { $far + $unprotected }] SRAM inputs have no diode within $::macro_diode_radius um"
  }
}

# Add the missing diodes; returns the new instances, placed but not yet legal
proc macro_diodes_complete { prefix } {
  set block [ord::get_db_block]
  set radius [expr { round($::macro_diode_radius * [$block getDbUnitsPerMicron]) }]
  lassign [macro_diode_targets] inputs driven
  set added {}
  set inputs_added 0
  foreach iterm $inputs {
    if { ![macro_diode_protected $iterm $radius 1] } {
      lappend added [macro_diode_add $iterm $prefix [llength $added]]
      incr inputs_added
    }
  }
  foreach iterm $driven {
    if { ![macro_diode_protected $iterm $radius 0] } {
      lappend added [macro_diode_add $iterm $prefix [llength $added]]
    }
  }
  global_connect
  puts "macro_diodes: $inputs_added diodes added at [llength $inputs] SRAM inputs and\
    [expr { [llength $added] - $inputs_added }] beside [llength $driven] gates driven by SRAM outputs"
  return $added
}

# Report the SRAM inputs and SRAM-driven gates with no protection within the radius, after
# legalization; returns their count
proc macro_diodes_missing {} {
  set block [ord::get_db_block]
  set radius [expr { round($::macro_diode_radius * [$block getDbUnitsPerMicron]) }]
  lassign [macro_diode_targets] inputs driven
  set missing 0
  foreach iterm $inputs {
    if { ![macro_diode_protected $iterm $radius 1] } {
      puts "macro_diodes: no diode or tie cell within $::macro_diode_radius um of\
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
  foreach iterm $driven {
    if { ![macro_diode_protected $iterm $radius 0] } {
      puts "macro_diodes: no diode within $::macro_diode_radius um of\
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
  puts "macro_diodes: [llength $inputs] SRAM inputs and [llength $driven] SRAM-driven gates, $missing unprotected"
  return $missing
}
