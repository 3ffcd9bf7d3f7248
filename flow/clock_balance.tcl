# Clock branch balance

# Every cell on a tap of the clock trunk heads a branch: the tap's register tree, a clock gate
# copy or an SRAM buffer. The tree builder balances each branch on its own, so the branches that
# end early get buffers ahead of their head until the middle of each branch lies within half a
# buffer of the latest middle. The link clock mux is left as it is, since its registers run on
# in_clk in function.
set block [ord::get_db_block]
set microns [expr { double([$block getDbUnitsPerMicron]) }]
set pad_cell [expr { [info exists ::env(CLOCK_PAD_BUFFER)] ? $::env(CLOCK_PAD_BUFFER) : "sg13g2_buf_4" }]

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival { iterm } {
  set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    utl::error FLW 902 "clock_balance: no clock arrival at [pin_name $iterm]"
  }
  return $arrival
}

# Collect the clock pins of registers and SRAMs below a net
proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    # The database counts a clock gate as sequential; its registers are the sinks
    if { [$master isBlock] || [$master isSequential] && ![string match *lgcp* [$master getName]] } {
      lappend sinks $iterm
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# Find the branch heads on the taps and the clock pins below each
set heads {}
foreach net [$block getNets] {
  if { ![string match clk_node_* [$net getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isInputSignal] || ![string match *buf* [$master getName]] && ![string match *lgcp* [$master getName]] } {
      continue
    }
    set sinks {}
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    }
    if { [llength $sinks] > 0 } {
      lappend heads [list $iterm $sinks]
    }
  }
}
puts "clock_balance: [llength $heads] branches on the taps"

# Put a leaf buffer between every clock gate and its registers. The kit's only gate with a test
# enable comes in size 1, whose edge at eight clock pins and their wire is too slow; the tree
# builder clusters larger groups behind buffers already, but leaves a small group on the gate.
set leaf_cell [expr { [info exists ::env(CLOCK_LEAF_BUFFER)] ? $::env(CLOCK_LEAF_BUFFER) : "sg13g2_buf_4" }]
set gate_leaves 0
foreach inst [$block getInsts] {
  if { ![string match *lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set direct {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      lappend direct $iterm
    }
  }
  if { [llength $direct] == 0 } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $direct {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $direct]
  set name clk_gate_leaf_[incr gate_leaves]
  insert_buffer -buffer_cell $leaf_cell -load_pins [lmap iterm $direct { get_pins [pin_name $iterm] }] \
    -location [list [expr { $sum_x / $count / $microns }] [expr { $sum_y / $count / $microns }]] \
    -buffer_name $name -net_name ${name}_o
}
puts "clock_balance: $gate_leaves leaf buffers put behind clock gates"

# Split the leaf nets whose clock pins see a slow edge. The tree builder leaves a few leaves
# in sparse regions, such as the rows beside the SRAMs, with sinks up to 600 um apart, which
# came close to the specification's 150 ps at the typical corner. Each far group of sinks gets
# a buffer of its own. CLOCK_LEAF_SLEW is read at the slow corner.
set leaf_slew [expr { [info exists ::env(CLOCK_LEAF_SLEW)] ? $::env(CLOCK_LEAF_SLEW) : 0.1 }]
set leaf_reach [expr { round(80 * $microns) }]
estimate_parasitics -placement
set leaf_nets {}
foreach head $heads {
  foreach sink [lindex $head 1] {
    set net [$sink getNet]
    if { [lsearch -exact $leaf_nets $net] < 0 } {
      lappend leaf_nets $net
    }
  }
}
set split 0
foreach net $leaf_nets {
  set sinks {}
  set slew 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
      set slew [expr { max($slew, [get_property [get_pins [pin_name $iterm]] slew_max]) }]
    }
  }
  if { $slew <= $leaf_slew } {
    continue
  }

  # Group the sinks around seeds, nearest to the driver first
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set order [lsort -integer -index 0 [lmap iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    list [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $x $y $iterm
  }]]
  set seeds {}
  array unset leaf_groups
  foreach entry $order {
    lassign $entry distance x y iterm
    set home ""
    set index 0
    foreach seed $seeds {
      lassign $seed sx sy
      if { abs($x - $sx) + abs($y - $sy) <= $leaf_reach } {
        set home $index
        break
      }
      incr index
    }
    if { $home eq "" } {
      set home [llength $seeds]
      lappend seeds [list $x $y]
    }
    lappend leaf_groups($home) $iterm
  }

  # Leave the group at the driver on the net
  set index 0
  foreach seed $seeds {
    lassign $seed sx sy
    if { $index > 0 || abs($sx - $driver_x) + abs($sy - $driver_y) > $leaf_reach } {
      set sum_x 0
      set sum_y 0
      foreach iterm $leaf_groups($index) {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $leaf_groups($index)]
      set name clk_leaf_[incr split]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $leaf_groups($index) { get_pins [pin_name $iterm] }] \
        -location [list [expr { $sum_x / $count / $microns }] [expr { $sum_y / $count / $microns }]] \
        -buffer_name $name -net_name $name
    }
    incr index
  }
  puts [format "clock_balance: %s split, %.0f ps at its clock pins, %d groups" [$net getName] [expr { $slew * 1000 }] [llength $seeds]]
}
puts "clock_balance: $split leaf buffers added"

# Split the clock nets that drive more pins than the kit's fanout limit of 8. The tree builder's
# root buffer of a small clock below a tap can drive every cluster buffer of its tree: in run f15
# the roots of the link clock and the resampler's lane clocks drove 32 each. The loads of such a
# net are taken in rows, south to north and west to east in each row, in groups of at most the
# limit, and each group gets a buffer of the driver's cell at its middle; the padding below then
# evens out the level this adds.
set fanout_limit [expr { [info exists ::env(CLOCK_FANOUT_LIMIT)] ? $::env(CLOCK_FANOUT_LIMIT) : 8 }]
set fanout_split 0
set fanout_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] > $fanout_limit } {
    lappend fanout_nets [list $net $driver $loads]
  }
}
foreach entry $fanout_nets {
  lassign $entry net driver loads
  set cell [[[$driver getInst] getMaster] getName]
  set groups [expr { ([llength $loads] + $fanout_limit - 1) / $fanout_limit }]
  set row_height [expr { round(100 * $microns) }]
  set placed [lsort -integer -index 0 [lsort -integer -index 1 [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list [expr { $y / $row_height }] $x $y $iterm
  }]]]
  set size [expr { ([llength $placed] + $groups - 1) / $groups }]
  for { set first 0 } { $first < [llength $placed] } { incr first $size } {
    set group [lrange $placed $first [expr { $first + $size - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set name clk_fan_[incr fanout_split]
    insert_buffer -buffer_cell $cell -load_pins [lmap member $group { get_pins [pin_name [lindex $member 3]] }] \
      -location [list [expr { $sum_x / [llength $group] / $microns }] [expr { $sum_y / [llength $group] / $microns }]] \
      -buffer_name $name -net_name ${name}_o
  }
  puts "clock_balance: [$net getName] drove [llength $loads] pins, now [expr { ([llength $placed] + $size - 1) / $size }] buffers of $cell"
}
puts "clock_balance: $fanout_split buffers added for the fanout limit of $fanout_limit"

# Pad the early branches to the latest middle of a branch, a few buffers a round, and time again
proc branch_window { sinks } {
  set arrivals [lsort -real [lmap sink $sinks { late_arrival $sink }]]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# CLOCK_SRAM_ADVANCE (ns) aims the SRAM branches that much ahead of the others. Each padding
# buffer less at an SRAM spares hold delay at its data inputs, whose hold time is about 0.37 ns
# at the fast corner, and adds that much skew.
set sram_advance [expr { [info exists ::env(CLOCK_SRAM_ADVANCE)] ? $::env(CLOCK_SRAM_ADVANCE) : 0 }]
set stage 0.15
set added 0
set padding {}
set target {}
for { set round 1 } { $round <= 8 } { incr round } {
  estimate_parasitics -placement
  set middles {}
  foreach head $heads {
    lassign [branch_window [lindex $head 1]] early late
    lappend middles [expr { ($early + $late) / 2 }]
  }
  if { $target eq "" } {
    set target [tcl::mathfunc::max {*}$middles]
  }

  # Measure the delay of the buffers placed so far
  if { [llength $padding] > 0 } {
    set sum 0
    foreach inst $padding {
      set sum [expr { $sum + [late_arrival [$inst findITerm X]] - [late_arrival [$inst findITerm A]] }]
    }
    set stage [expr { $sum / [llength $padding] }]
  }

  set count 0
  foreach head $heads middle $middles {
    set iterm [lindex $head 0]
    set aim $target
    if { [string match clk_sram_* [[$iterm getInst] getName]] } {
      set aim [expr { $target - $sram_advance }]
    }
    set buffers [expr { int(($aim - $middle) / $stage + 0.5) }]
    if { $round == 1 } {
      set buffers [expr { int(($aim - $middle) / (1.3 * $stage)) }]
    }
    lassign [$iterm getAvgXY] found x y
    for { set index 0 } { $index < $buffers } { incr index } {
      set name clk_pad_[expr { $added + 1 }]
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [pin_name $iterm]] \
        -location [list [expr { $x / $microns }] [expr { $y / $microns + 4 }]] -buffer_name $name -net_name $name
      lappend padding [[[$iterm getNet] getFirstOutput] getInst]
      incr added
      incr count
    }
  }
  puts [format "clock_balance: round %d, middle of the latest branch %.3f ns, %d buffers added, %.3f ns a buffer" \
          $round $target $count $stage]
  if { $count == 0 } {
    break
  }
}

# Report the branches
estimate_parasitics -placement
foreach head $heads {
  lassign $head iterm sinks
  lassign [branch_window $sinks] early late
  puts [format "clock_balance: %-56s %5d pins %.3f to %.3f ns" [[$iterm getInst] getName] [llength $sinks] $early $late]
}
puts "clock_balance: $added buffers added"
