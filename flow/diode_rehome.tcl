# SRAM pins joined again to the diodes in front of them (flow/macro_diodes.tcl must be sourced first)
#
# The floorplan fixes a diode in front of each SRAM input, but a buffer that placement or the clock
# tree later puts before the pin leaves that diode on the buffer's input net (1,357 SRAM pins and
# SRAM-driven gates had no diode within 25 um on run f26's routed database), and a new diode that the
# ECO stage adds for the pin is legalized wherever the locked rows have room, which near the SRAMs can
# be over 25 um away (271 in run f26's first ECO stage). diode_rehome joins each SRAM input (with no
# tie cell near) and each SRAM-driven gate that has no diode within reach to the nearest SRAM diode
# within reach that protects nothing where it stands. The ECO stage runs it before it adds diodes.

# Join each unprotected SRAM pin or SRAM-driven gate to the nearest diode within reach that protects
# nothing where it stands; returns the names of the nets that changed
proc diode_rehome { stage } {
  set block [ord::get_db_block]
  set reach [expr { round($::macro_diode_radius * [$block getDbUnitsPerMicron]) }]
  lassign [macro_diode_targets] inputs driven
  set targets [concat $inputs $driven]
  # The SRAM diodes of the floorplan and the ECO stage with no target of their own net within reach;
  # the router's antenna diodes (ANTENNA_*) protect other gates and are left alone
  set free {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::macro_diode_cell || ![$inst isPlaced]
         || ![regexp {^(sram|eco)_diode_\d+$} [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set box [$inst getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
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
  set changed [dict create]
  set joined 0
  set left 0
  foreach iterm $targets {
    if { [macro_diode_protected $iterm $reach [expr { $iterm in $inputs }]] } {
      continue
    }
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
    if { $best < 0 } {
      incr left
      continue
    }
    set diode [lindex $free $best 0]
    set free [lreplace $free $best $best]
    set pin [$diode findITerm A]
    set old_net [$pin getNet]
    if { $old_net ne "NULL" } {
      $pin disconnect
      dict set changed [$old_net getName] 1
    }
    $pin connect [$iterm getNet]
    dict set changed [[$iterm getNet] getName] 1
    incr joined
    puts "$stage: [$diode getName] joins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
      at [format %.1f [expr { double($best_distance) / [$block getDbUnitsPerMicron] }]] um"
  }
  puts "$stage: $joined diodes joined to unprotected SRAM pins or SRAM-driven gates, $left left without one"
  return [dict keys $changed]
}
