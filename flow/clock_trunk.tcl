# Clock trunk and taps

# The pad drives a buffered trunk to the middle of the core, and an H-tree from there ends in
# one tap for each region of a grid over the core. Every tap feeds a buffer for its ungated
# registers, a copy of each clock gate that has registers in its region, so that no gate
# sits below a leaf of the tree, and a buffer for each SRAM in the region. clock_tree_synthesis
# then builds the local trees below the taps only, from the -clk_nets list that this script
# appends to CTS_ARGS, and flow/clock_balance.tcl evens out the branches after it.

# The flow sources this file inside a procedure, so the names that the procedures below share are global
global block blocked core_x0 core_y0 core_x1 core_y1 regions levels trunk_master trunk_step tap_nets tap_points
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set microns [$block getDbUnitsPerMicron]

set levels     [expr { [info exists ::env(CLOCK_HTREE_LEVELS)] ? $::env(CLOCK_HTREE_LEVELS) : 2 }]
set trunk_step [expr { [info exists ::env(CLOCK_TRUNK_STEP)] ? $::env(CLOCK_TRUNK_STEP) : 500 }]
set trunk_step [expr { round($trunk_step * $microns) }]
set min_group  [expr { [info exists ::env(CLOCK_GATE_MIN_SINKS)] ? $::env(CLOCK_GATE_MIN_SINKS) : 40 }]
set trunk_master [$db findMaster sg13g2_buf_16]
set tap_master   [$db findMaster [expr { [info exists ::env(CLOCK_TAP_BUFFER)] ? $::env(CLOCK_TAP_BUFFER) : "sg13g2_buf_16" }]]
set sram_master  [$db findMaster sg13g2_buf_4]
set gate_master  [$db findMaster [expr { [info exists ::env(CLOCK_ROOT_BUFFER)] ? $::env(CLOCK_ROOT_BUFFER) : "sg13g2_buf_8" }]]

# Collect the areas where no buffer can stand
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc blocked_at { x y } {
  global blocked core_x0 core_y0 core_x1 core_y1
  if { $x < $core_x0 || $x > $core_x1 || $y < $core_y0 || $y > $core_y1 } {
    return 1
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# Move a point out of a macro to the nearest free spot beside it
proc free_spot { x y } {
  global blocked
  if { ![blocked_at $x $y] } {
    return [list $x $y]
  }
  set margin 6000
  set best {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if { $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 } {
      continue
    }
    foreach candidate [list [list [expr { $x0 - $margin }] $y] [list [expr { $x1 + $margin }] $y] \
                           [list $x [expr { $y0 - $margin }]] [list $x [expr { $y1 + $margin }]]] {
      lassign $candidate cx cy
      if { [blocked_at $cx $cy] } {
        continue
      }
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $cx $cy]
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 901 "clock_trunk: no free spot near [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] um"
  }
  return [lrange $best 1 2]
}

# Place a cell centred on a free spot, fed by one net and driving a new one. The net takes the cell's
# name with _o appended: a net and a cell of one name make the Verilog netlist unreadable (run f15's
# final netlist stopped Yosys at clk_h_) and the SPEF ambiguous (sign-off found the 23 trunk, tap and
# SRAM clock nets without parasitics).
proc add_driver { master name input_net x y input_pin output_pin } {
  global block
  lassign [free_spot $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_o]
  $net setSigType CLOCK
  [$inst findITerm $input_pin] connect $input_net
  [$inst findITerm $output_pin] connect $net
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $net
}

# Find the clock source and the cells it feeds
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set root_net [$pad_pin getNet]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set gates {}
set others {}
set sinks {}
set sram_pins {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend sram_pins $iterm
  } elseif { [string match *lgcp* [$master getName]] } {
    lappend gates $inst
  } elseif { [$master isSequential] } {
    lappend sinks $iterm
  } else {
    lappend others $iterm
  }
}
puts "clock_trunk: [llength $sinks] registers, [llength $gates] clock gates, [llength $sram_pins] SRAM clock pins, [llength $others] other cells on [$root_net getName]"

# Split the core into tap regions, the longer side first
set regions [list [list $core_x0 $core_y0 $core_x1 $core_y1]]
for { set level 0 } { $level < $levels } { incr level } {
  set next {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if { $x1 - $x0 >= $y1 - $y0 } {
      set xm [expr { ($x0 + $x1) / 2 }]
      lappend next [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]
    } else {
      set ym [expr { ($y0 + $y1) / 2 }]
      lappend next [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]
    }
  }
  set regions $next
}

proc region_of { x y } {
  global regions
  set best 0
  set best_distance {}
  set index 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set distance [expr { abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc largest_first { groups_name } {
  upvar $groups_name groups
  return [lsort -decreasing -command {apply {{a b} {
    upvar 1 groups groups
    expr { [llength $groups($a)] - [llength $groups($b)] }
  }}} [array names groups]]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Build the trunk from the pad to the middle of the core, upright first
set center_x [expr { ($core_x0 + $core_x1) / 2 }]
set center_y [expr { ($core_y0 + $core_y1) / 2 }]
set trunk_net $root_net
set count 0
set path [list [list $pad_x $pad_y] [list $pad_x $center_y] [list $center_x $center_y]]
for { set leg 0 } { $leg < 2 } { incr leg } {
  lassign [lindex $path $leg] ax ay
  lassign [lindex $path [expr { $leg + 1 }]] bx by
  set length [expr { abs($bx - $ax) + abs($by - $ay) }]
  for { set along $trunk_step } { $along < $length } { incr along $trunk_step } {
    set x [expr { $ax + ($bx - $ax) * $along / $length }]
    set y [expr { $ay + ($by - $ay) * $along / $length }]
    set trunk_net [add_driver $trunk_master clk_trunk_$count $trunk_net $x $y A X]
    incr count
  }
}
puts "clock_trunk: trunk of $count buffers from the pad to [expr { $center_x / 1000.0 }] [expr { $center_y / 1000.0 }] um"

# Build the H-tree, with repeaters on branches over 1.4 trunk steps. One buffer drives the
# 578 um branches of the first level faster than two.
proc branch { input_net x0 y0 x1 y1 level name } {
  global levels trunk_master trunk_step tap_nets tap_points
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  if { $level == $levels } {
    set net [add_driver $trunk_master clk_node_[llength $tap_nets] $input_net $x $y A X]
    lappend tap_nets $net
    lappend tap_points [list $x $y]
    return
  }
  set net [add_driver $trunk_master clk_h$name $input_net $x $y A X]
  if { $x1 - $x0 >= $y1 - $y0 } {
    set xm [expr { ($x0 + $x1) / 2 }]
    set halves [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
  } else {
    set ym [expr { ($y0 + $y1) / 2 }]
    set halves [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
  }
  set side 0
  foreach half $halves {
    lassign $half hx0 hy0 hx1 hy1
    set cx [expr { ($hx0 + $hx1) / 2 }]
    set cy [expr { ($hy0 + $hy1) / 2 }]
    set length [expr { abs($cx - $x) + abs($cy - $y) }]
    set repeaters [expr { int(ceil(double($length) / (1.4 * $trunk_step))) - 1 }]
    set branch_net $net
    for { set step 1 } { $step <= $repeaters } { incr step } {
      set rx [expr { $x + ($cx - $x) * $step / ($repeaters + 1) }]
      set ry [expr { $y + ($cy - $y) * $step / ($repeaters + 1) }]
      set branch_net [add_driver $trunk_master clk_h${name}${side}_r$step $branch_net $rx $ry A X]
    }
    branch $branch_net $hx0 $hy0 $hx1 $hy1 [expr { $level + 1 }] $name$side
    incr side
  }
}
set tap_nets {}
set tap_points {}
branch $trunk_net $core_x0 $core_y0 $core_x1 $core_y1 0 _
puts "clock_trunk: H-tree of $levels levels, [llength $tap_nets] taps"

# Put the registers on the buffer of their region's tap
set clock_nets {}
array set region_sinks {}
foreach iterm $sinks {
  lassign [inst_center [$iterm getInst]] x y
  lappend region_sinks([region_of $x $y]) $iterm
}
set index 0
foreach tap_net $tap_nets region $regions {
  set members [expr { [info exists region_sinks($index)] ? $region_sinks($index) : {} }]
  lassign [lindex $tap_points $index] x y
  set net [add_driver $tap_master clk_tap_$index $tap_net $x $y A X]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend clock_nets [$net getName]
  puts "clock_trunk: tap $index at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] um, [llength $members] registers"
  incr index
}

# Clock each SRAM through a buffer beside its clock pins, fed by its region's tap
foreach iterm $sram_pins {
  lappend sram_groups([[$iterm getInst] getName]) $iterm
}
foreach name [lsort [array names sram_groups]] {
  set pins $sram_groups($name)
  set macro [[lindex $pins 0] getInst]
  set macro_box [$macro getBBox]
  lassign [[lindex $pins 0] getAvgXY] found x y
  if { $y - [$macro_box yMin] < [$macro_box yMax] - $y } {
    set y [expr { [$macro_box yMin] - 16000 }]
  } else {
    set y [expr { [$macro_box yMax] + 16000 }]
  }
  set tap [lindex $tap_nets [region_of $x $y]]
  set net [add_driver $sram_master clk_sram_[string map {. _} $name] $tap $x $y A X]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock_trunk: $name clocked from [$tap getName]"
}

# Hang the clock gates of few registers on one branch a region. Such a gate sits in the local
# tree like its registers, and a tap for each would exceed the fanout limit, so each region gets a
# buffer on its tap that heads a branch of these gates alone, which the balancing script then
# pads like any other branch.
set small_gates {}
set large_gates {}
foreach gate $gates {
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  if { $loads < $min_group } {
    lappend small_gates $gate
  } else {
    lappend large_gates $gate
  }
}
array unset region_gates
foreach gate $small_gates {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [inst_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if { $loads == 0 } {
    lassign [inst_center $gate] sum_x sum_y
    set loads 1
  }
  lappend region_gates([region_of [expr { $sum_x / $loads }] [expr { $sum_y / $loads }]]) $gate
}
foreach region [lsort -integer [array names region_gates]] {
  set members $region_gates($region)
  set sum_x 0
  set sum_y 0
  foreach gate $members {
    lassign [inst_center $gate] x y
    incr sum_x $x
    incr sum_y $y
  }
  set net [add_driver $gate_master clk_gates_$region [lindex $tap_nets $region] \
             [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }] A X]
  foreach gate $members {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
  }
  lappend clock_nets [$net getName]
  puts "clock_trunk: clk_gates_$region on tap $region, [llength $members] clock gates"
}

# Copy each large clock gate to every region that holds enough of its registers
set gate_count 0
foreach gate $large_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  array unset groups
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [inst_center [$iterm getInst]] x y
    lappend groups([region_of $x $y]) $iterm
  }

  # Fold groups below the minimum into the nearest large one
  set large {}
  foreach region [array names groups] {
    if { [llength $groups($region)] >= $min_group } {
      lappend large $region
    }
  }
  if { [llength $large] == 0 } {
    set large [lindex [largest_first groups] 0]
  }
  foreach region [array names groups] {
    if { $region in $large } {
      continue
    }
    lassign [lindex $tap_points $region] x y
    set nearest [lindex $large 0]
    foreach candidate $large {
      lassign [lindex $tap_points $candidate] cx cy
      lassign [lindex $tap_points $nearest] nx ny
      if { abs($cx - $x) + abs($cy - $y) < abs($nx - $x) + abs($ny - $y) } {
        set nearest $candidate
      }
    }
    lappend groups($nearest) {*}$groups($region)
    unset groups($region)
  }

  # Keep the gate for its largest group and copy it for the rest
  set order [largest_first groups]
  set enable [[$gate findITerm GATE] getNet]
  set test_enable [[$gate findITerm SCE] getNet]
  foreach region $order {
    set members $groups($region)
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [inst_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [free_spot [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]] x y
    set tap [lindex $tap_nets $region]
    if { $region == [lindex $order 0] } {
      set copy $gate
      set net $gated_net
      [$gate findITerm CLK] disconnect
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_tap$region]
      set net [odb::dbNet_create $block [$gated_net getName]_tap$region]
      $net setSigType CLOCK
      [$copy findITerm GATE] connect $enable
      [$copy findITerm SCE] connect $test_enable
      [$copy findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_count
    }
    [$copy findITerm CLK] connect $tap
    $copy setLocation [expr { $x - [[$copy getMaster] getWidth] / 2 }] [expr { $y - [[$copy getMaster] getHeight] / 2 }]
    $copy setPlacementStatus PLACED
    lappend clock_nets [$net getName]
    puts "clock_trunk: [$copy getName] on tap $region, [llength $members] registers"
  }
}
puts "clock_trunk: $gate_count clock gate copies added"

# Hang the other clock cells (the link clock mux) on the tap of their region
foreach iterm $others {
  set inst [$iterm getInst]
  lassign [inst_center $inst] x y
  set region [region_of $x $y]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $region]
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
      lappend clock_nets [[$output getNet] getName]
    }
  }
  puts "clock_trunk: [$inst getName] on tap $region"
}

# Check the kit's fanout limit on the taps
foreach net $tap_nets {
  set loads [expr { [llength [$net getITerms]] - 1 }]
  if { $loads > 8 } {
    utl::warn FLW 903 "clock_trunk: [$net getName] drives $loads cells, over the fanout limit of 8"
  }
}

# Name the nets below the taps for the tree builder
global_connect
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets { }]}"
puts "clock_trunk: [llength $clock_nets] nets for clock_tree_synthesis"
