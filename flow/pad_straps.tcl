# Core supply pads to the core ring

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set via [$tech findVia TopVia2EWNS]
set die [$block getDieArea]
set micron [ord::microns_to_dbu 1.0]

# Find the ring segment of a net on one side: the long wire nearest the pads
proc ring_segment { block net side } {
  set layer [expr { $side in {west east} ? "TopMetal1" : "TopMetal2" }]
  set best "NULL"
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != $layer || [$box getWireShapeType] != "RING" } {
        continue
      }
      switch $side {
        west  { set better [expr { $best == "NULL" || [$box xMin] < [$best xMin] }] }
        east  { set better [expr { $best == "NULL" || [$box xMax] > [$best xMax] }] }
        south { set better [expr { $best == "NULL" || [$box yMin] < [$best yMin] }] }
        north { set better [expr { $best == "NULL" || [$box yMax] > [$best yMax] }] }
      }
      if { $better } {
        set best $box
      }
    }
  }
  if { $best == "NULL" } {
    error "pad_straps: no $net ring on the $side side"
  }
  return [list [$best xMin] [$best yMin] [$best xMax] [$best yMax]]
}

# The boxes of the supply nets' TopVia2 vias, stock or generated, that come near a rectangle
proc topvia2_boxes { block rect margin } {
  lassign $rect x1 y1 x2 y2
  set boxes {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] || [$box xMin] >= $x2 + $margin || [$box xMax] <= $x1 - $margin
             || [$box yMin] >= $y2 + $margin || [$box yMax] <= $y1 - $margin } {
          continue
        }
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        if { [[$via getTopLayer] getName] == "TopMetal2" } {
          lappend boxes [box_rect $box]
        }
      }
    }
  }
  return $boxes
}

# Fill a rectangle with TopVia2 cuts at a 2.5 um pitch. A cut whose TopVia2 space (TV2.b, 1.06 um)
# reaches into another TopVia2 via is left out: the grid's own vias at the ring and stripe
# crossings lie under some straps.
proc via_array { swire via rect micron } {
  set block [ord::get_db_block]
  lassign $rect x1 y1 x2 y2
  set pitch [expr { round(2.5 * $micron) }]
  set reach [expr { round((0.45 + 1.06) * $micron) }]
  set others [topvia2_boxes $block $rect $reach]
  set count 0
  set skipped 0
  for { set x [expr { $x1 + $micron + $pitch / 2 }] } { $x <= $x2 - $micron - $pitch / 2 } { incr x $pitch } {
    for { set y [expr { $y1 + $micron + $pitch / 2 }] } { $y <= $y2 - $micron - $pitch / 2 } { incr y $pitch } {
      set clash 0
      foreach other $others {
        lassign $other ox1 oy1 ox2 oy2
        if { $x + $reach > $ox1 && $x - $reach < $ox2 && $y + $reach > $oy1 && $y - $reach < $oy2 } {
          set clash 1
          break
        }
      }
      if { $clash } {
        incr skipped
        continue
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr count
    }
  }
  if { $count == 0 } {
    error "pad_straps: no room for a via in $rect"
  }
  if { $skipped > 0 } {
    puts "pad_straps: $skipped TopVia2 cuts left out beside the grid's vias in $rect"
  }
}

# Stretch a strap on a layer to meet a wire of its own net that lies closer than the layer's space
# without touching it (TM2.b), such as a stripe of the grid that ends beside the pad
proc meet_own_wires { block net layer rect } {
  set space [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
  lassign $rect x1 y1 x2 y2
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != $layer } {
        continue
      }
      lassign [box_rect $box] bx1 by1 bx2 by2
      set overlap_x [expr { $bx1 < $x2 && $bx2 > $x1 }]
      set overlap_y [expr { $by1 < $y2 && $by2 > $y1 }]
      if { $overlap_x && $by1 > $y2 && $by1 - $y2 < $space } {
        set y2 $by1
      } elseif { $overlap_x && $by2 < $y1 && $y1 - $by2 < $space } {
        set y1 $by2
      } elseif { $overlap_y && $bx1 > $x2 && $bx1 - $x2 < $space } {
        set x2 $bx1
      } elseif { $overlap_y && $bx2 < $x1 && $x1 - $bx2 < $space } {
        set x1 $bx2
      }
    }
  }
  if { [list $x1 $y1 $x2 $y2] != $rect } {
    puts "pad_straps: $net strap on $layer stretched from $rect to meet its own wire"
  }
  return [list $x1 $y1 $x2 $y2]
}

# Turn a span across the side (along) and a depth from the pad's core edge into a rectangle
proc side_rect { side pad_box along_lo along_hi depth_lo depth_hi } {
  lassign $pad_box px1 py1 px2 py2
  switch $side {
    west  { return [list [expr { $px2 + $depth_lo }] $along_lo [expr { $px2 + $depth_hi }] $along_hi] }
    east  { return [list [expr { $px1 - $depth_hi }] $along_lo [expr { $px1 - $depth_lo }] $along_hi] }
    south { return [list $along_lo [expr { $py2 + $depth_lo }] $along_hi [expr { $py2 + $depth_hi }]] }
    north { return [list $along_lo [expr { $py1 - $depth_hi }] $along_hi [expr { $py1 - $depth_lo }]] }
  }
}

proc box_rect { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [list [expr { max($ax1, $bx1) }] [expr { max($ay1, $by1) }] [expr { min($ax2, $bx2) }] [expr { min($ay2, $by2) }]]
}

# Check that a rectangle on a layer keeps the layer's spacing from every wire of another supply net.
# A strap that only abuts the other net's stripe is a short, so edges that touch count as a clash.
proc clear_of { block net layer rect } {
  set space [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
  lassign $rect x1 y1 x2 y2
  set x1 [expr { $x1 - $space }]
  set y1 [expr { $y1 - $space }]
  set x2 [expr { $x2 + $space }]
  set y2 [expr { $y2 + $space }]
  foreach other {VDD VSS} {
    if { $other == $net } {
      continue
    }
    foreach swire [[$block findNet $other] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] == $layer
             && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 } {
          return 0
        }
      }
    }
  }
  return 1
}

proc add_box { swire layer rect } {
  set block [ord::get_db_block]
  set rect [meet_own_wires $block [[$swire getNet] getName] [$layer getName] $rect]
  odb::dbSBox_create $swire $layer {*}$rect STRIPE
}

# Strap each VDD and VSS pad to its ring segment. The strap crosses the other net's segment on
# the layer that the ring does not use on that side: TopMetal2 on the west and east sides,
# TopMetal1 on the north and south. Depths count from the pad's core edge: the VDD pad's
# TopMetal2 pin lies 23.5 to 38.5 um inside it, and the VSS pad's TopMetal1 bus 2 to 20 um.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set strapped 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD }
    sg13g2_IOPadVss { set net VSS }
    default { continue }
  }
  set pad_box [box_rect [$inst getBBox]]
  lassign $pad_box px1 py1 px2 py2
  set to_die [list west [expr { $px1 - [$die xMin] }] east [expr { [$die xMax] - $px2 }] \
    south [expr { $py1 - [$die yMin] }] north [expr { [$die yMax] - $py2 }]]
  set side [lindex [lsort -stride 2 -index 1 -integer $to_die] 0]
  set ring [ring_segment $block $net $side]
  if { $side in {west east} } {
    set center [expr { ($py1 + $py2) / 2 }]
    set depth_ring [expr { $side == "west" ? [lindex $ring 2] - $px2 : $px1 - [lindex $ring 0] }]
  } else {
    set center [expr { ($px1 + $px2) / 2 }]
    set depth_ring [expr { $side == "south" ? [lindex $ring 3] - $py2 : $py1 - [lindex $ring 1] }]
  }
  # Slide a 24 um strap along the pad until it clears the other net's straps
  set strap_layer [expr { $side in {west east} ? "TopMetal2" : "TopMetal1" }]
  set found 0
  foreach shift {0 -4 4 -8 8 -12 12 -16 16 -20 20 -24 24} {
    set lo [expr { $center + ($shift - 12) * $micron }]
    set hi [expr { $center + ($shift + 12) * $micron }]
    set rect [side_rect $side $pad_box $lo $hi [expr { -38 * $micron }] $depth_ring]
    set stub [side_rect $side $pad_box $lo $hi [expr { -38 * $micron }] [expr { 6 * $micron }]]
    if { [clear_of $block $net $strap_layer $rect] && [clear_of $block $net TopMetal2 $stub] } {
      set found 1
      break
    }
  }
  if { !$found } {
    error "pad_straps: no clear path from [$inst getName] to its ring"
  }
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]

  if { $net == "VDD" && $side in {west east} } {
    set strap [side_rect $side $pad_box $lo $hi [expr { -38 * $micron }] $depth_ring]
    add_box $swire $tm2 $strap
    via_array $swire $via [overlap $strap $ring] $micron
  } elseif { $net == "VSS" && $side in {north south} } {
    set strap [side_rect $side $pad_box $lo $hi [expr { -19 * $micron }] $depth_ring]
    add_box $swire $tm1 $strap
    via_array $swire $via [overlap $strap $ring] $micron
  } elseif { $net == "VSS" } {
    # Rise from the VSS bus to TopMetal2 inside the pad
    set strap [side_rect $side $pad_box $lo $hi [expr { -19 * $micron }] $depth_ring]
    add_box $swire $tm2 $strap
    via_array $swire $via [side_rect $side $pad_box $lo $hi [expr { -19 * $micron }] [expr { -3 * $micron }]] $micron
    via_array $swire $via [overlap $strap $ring] $micron
  } else {
    # Leave the VDD pin on TopMetal2 and drop to TopMetal1 outside the pad, beyond its VSS bus
    set stub [side_rect $side $pad_box $lo $hi [expr { -38 * $micron }] [expr { 6 * $micron }]]
    add_box $swire $tm2 $stub
    via_array $swire $via [side_rect $side $pad_box $lo $hi 0 [expr { 6 * $micron }]] $micron
    set strap [side_rect $side $pad_box $lo $hi 0 $depth_ring]
    add_box $swire $tm1 $strap
    via_array $swire $via [overlap $strap $ring] $micron
  }
  incr strapped
  puts "pad_straps: [$inst getName] to the $net ring, $side side"
}
if { $strapped != 10 } {
  error "pad_straps: strapped $strapped supply pads, expected 10"
}
