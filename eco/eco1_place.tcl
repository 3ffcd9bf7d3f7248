# ECO 1: place, clock and stitch the new cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN_ODB) $::env(ECO_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

# Find the cells that the start database lacks
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_ODB)
set start_block [[$start_db getChip] getBlock]
set added {}
set new_flops {}
foreach inst [$block getInsts] {
  if { [$start_block findInst [$inst getName]] eq "NULL" } {
    lappend added $inst
    if { [[$inst getMaster] findMTerm SCD] ne "NULL" } {
      lappend new_flops $inst
    }
  }
}
puts "eco1_place: [llength $added] new cells, [llength $new_flops] of them flops"
if { [llength $new_flops] == 0 } {
  error "eco1_place: no new flop found"
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

# Legalize the new cells alone, with every start cell locked where it is
proc legalize_new { block added } {
  set new_names [dict create]
  foreach inst $added {
    dict set new_names [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Take out the fill cells, which are placed again once the routes are done
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco1_place: $fillers fill cells taken out"

# Pull the new cells toward the cells they work with before legalizing. The cone copy put each new
# cell between its placed neighbours and its register, so a chain of new gates between far cells
# lies where its first guess left it, with long wires between the links (run e08: nor4_1 gates with
# 2 ns edges on the BIST drain). Each round moves every new cell to the weighted mean of the centres
# of its nets, a net's centre being the mean of its cells, start cells fixed; a net of n pins weighs
# 1/(n-1). Nets of more pins than ECO_RELAX_MAX_PINS and clock nets are left out.
proc relax_new { block added rounds max_pins } {
  set pos [dict create]
  foreach inst $added {
    dict set pos $inst [center $inst]
  }
  set nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pins [llength [$net getITerms]]
      if { $pins < 2 || $pins > $max_pins } {
        continue
      }
      dict set nets $net 1
    }
  }
  set members [dict create]
  set fixed [dict create]
  foreach net [dict keys $nets] {
    set movable {}
    set fx 0.0
    set fy 0.0
    set nf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [dict exists $pos $inst] } {
        lappend movable $inst
      } else {
        lassign [center $inst] x y
        set fx [expr { $fx + $x }]
        set fy [expr { $fy + $y }]
        incr nf
      }
    }
    dict set members $net $movable
    dict set fixed $net [list $fx $fy $nf [expr { 1.0 / ([llength [$net getITerms]] - 1) }]]
  }
  set cell_nets [dict create]
  foreach net [dict keys $nets] {
    foreach inst [dict get $members $net] {
      dict lappend cell_nets $inst $net
    }
  }
  set core [$block getCoreArea]
  for { set round 0 } { $round < $rounds } { incr round } {
    set centres [dict create]
    foreach net [dict keys $nets] {
      lassign [dict get $fixed $net] x y n w
      foreach inst [dict get $members $net] {
        lassign [dict get $pos $inst] px py
        set x [expr { $x + $px }]
        set y [expr { $y + $py }]
        incr n
      }
      dict set centres $net [list [expr { $x / $n }] [expr { $y / $n }] $w]
    }
    set shift 0.0
    foreach inst [dict keys $cell_nets] {
      set sx 0.0
      set sy 0.0
      set sw 0.0
      foreach net [dict get $cell_nets $inst] {
        lassign [dict get $centres $net] cx cy w
        set sx [expr { $sx + $w * $cx }]
        set sy [expr { $sy + $w * $cy }]
        set sw [expr { $sw + $w }]
      }
      lassign [dict get $pos $inst] px py
      set nx [expr { $sx / $sw }]
      set ny [expr { $sy / $sw }]
      set shift [expr { $shift + abs($nx - $px) + abs($ny - $py) }]
      dict set pos $inst [list $nx $ny]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set moved 0.0
  foreach inst $added {
    lassign [dict get $pos $inst] x y
    set box [$inst getBBox]
    set w [expr { [$box xMax] - [$box xMin] }]
    set h [expr { [$box yMax] - [$box yMin] }]
    set x [expr { max([$core xMin], min([$core xMax] - $w, int($x - $w / 2))) }]
    set y [expr { max([$core yMin], min([$core yMax] - $h, int($y - $h / 2))) }]
    lassign [center $inst] ox oy
    $inst setLocation $x $y
    lassign [center $inst] cx cy
    set moved [expr { $moved + abs($cx - $ox) + abs($cy - $oy) }]
  }
  puts [format "eco1_place: %d new cells on %d nets pulled toward their nets in %d rounds, %.0f um moved on\
    average, last round's shift %.1f um on average" [llength $added] [dict size $nets] $rounds \
    [expr { $moved / $dbu / max(1, [llength $added]) }] [expr { $shift / $dbu / max(1, [dict size $cell_nets]) }]]
}

relax_new $block $added $::env(ECO_RELAX_ROUNDS) $::env(ECO_RELAX_MAX_PINS)

legalize_new $block $added

# Clock the new flops. A flop first takes a free sink on a leaf net near it; the others go in
# groups of eight onto new leaf buffers, which hang on the tap nets above the leaves, so the new
# flops see one buffer level, as the old ones do.
#
# Only leaves of the clock that the new flops run on qualify: the ungated core clock of the
# reference register (ECO_CLOCK_REFERENCE, a start register of link_tx, named as in the RTL). Run e09 hung flops that the
# pull had moved toward the FFT engine on leaves of its gated datapath clock, and their words read
# back wrong in every gate-level run. A net's clock source is the first cell above it, through the
# tree's buffers, that is not a buffer: a clock gate, a clock mux or a pad.
proc clock_source { net } {
  for { set level 0 } { $level < 64 } { incr level } {
    set source [driver $net]
    if { $source eq "NULL" } {
      return "port [$net getName]"
    }
    if { ![regexp {^sg13g2_buf_\d+$} [[$source getMaster] getName]] } {
      return [$source getName]
    }
    set net [[$source findITerm A] getNet]
  }
  error "eco1_place: no clock source within 64 buffers of [$net getName]"
}
set reference "NULL"
foreach inst [$block getInsts] {
  if { [string first "$::env(ECO_CLOCK_REFERENCE)\$" [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL" } {
    set reference $inst
    break
  }
}
if { $reference eq "NULL" } {
  error "eco1_place: no reference register $::env(ECO_CLOCK_REFERENCE)"
}
set core_source [clock_source [[$reference findITerm CLK] getNet]]
puts "eco1_place: the new flops' clock comes from $core_source, the source of [$reference getName]"
set leaf_nets {}
set tap_nets {}
set other_leaves 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clkbuf_leaf_* $name] } {
    if { [clock_source [[$inst findITerm A] getNet]] ne $core_source } {
      incr other_leaves
      continue
    }
    lappend leaf_nets [list [[$inst findITerm X] getNet] [center $inst] [[$inst getMaster] getName]]
    set tap [[$inst findITerm A] getNet]
    if { [lsearch -exact $tap_nets $tap] < 0 } {
      lappend tap_nets $tap
    }
  }
}
puts "eco1_place: [llength $leaf_nets] leaf nets and [llength $tap_nets] tap nets of that clock; $other_leaves leaves of other clocks left out"

set near_leaf [expr { $::env(ECO_LEAF_REACH) * $dbu }]
set unclocked {}
set on_leaves 0
foreach flop $new_flops {
  set place [center $flop]
  set best ""
  set best_distance $near_leaf
  foreach leaf $leaf_nets {
    set net [lindex $leaf 0]
    set reach [distance $place [lindex $leaf 1]]
    if { $reach < $best_distance && [load_count $net] < $max_fanout } {
      set best $net
      set best_distance $reach
    }
  }
  if { $best eq "" } {
    lappend unclocked $flop
  } else {
    [$flop findITerm CLK] connect $best
    incr on_leaves
  }
}
puts "eco1_place: $on_leaves new flops on free sinks of leaf nets, [llength $unclocked] left for new leaf buffers"

# Group the rest by nearness, eight at most
proc nearest_groups { insts size } {
  set groups {}
  set left $insts
  while { [llength $left] > 0 } {
    set left [lsort -command { apply { { a b } {
      expr { [lindex [center $a] 0] - [lindex [center $b] 0] } } } } $left]
    set seed [lindex $left 0]
    set place [center $seed]
    set ranked {}
    foreach inst $left {
      lappend ranked [list $inst [distance $place [center $inst]]]
    }
    set ranked [lsort -integer -index 1 $ranked]
    set group {}
    foreach entry [lrange $ranked 0 [expr { $size - 1 }]] {
      lappend group [lindex $entry 0]
    }
    lappend groups $group
    set rest {}
    foreach inst $left {
      if { [lsearch -exact $group $inst] < 0 } {
        lappend rest $inst
      }
    }
    set left $rest
  }
  return $groups
}

proc group_center { group } {
  set x 0
  set y 0
  foreach inst $group {
    lassign [center $inst] cx cy
    set x [expr { $x + $cx }]
    set y [expr { $y + $cy }]
  }
  return [list [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]]
}

# Hang a new buffer on the nearest net of a list that has room, and drive the group from it
proc hang_buffer { block group nets master name pin_in pin_out type } {
  global max_fanout
  set place [group_center $group]
  set best ""
  foreach net $nets {
    if { [load_count $net] >= $max_fanout } {
      continue
    }
    set source [driver $net]
    if { $source eq "NULL" } {
      continue
    }
    set reach [distance $place [center $source]]
    if { $best eq "" || $reach < $best_distance } {
      set best $net
      set best_distance $reach
    }
  }
  if { $best eq "" } {
    error "eco1_place: no net with room for $name"
  }
  set buffer [odb::dbInst_create $block [[$block getDataBase] findMaster $master] $name]
  [$buffer findITerm $pin_in] connect $best
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType $type
  [$buffer findITerm $pin_out] connect $out
  lassign $place x y
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  return [list $buffer $out]
}

set clock_buffers {}
set index 0
foreach group [nearest_groups $unclocked $max_fanout] {
  set leaf_master [lindex [lindex $leaf_nets 0] 2]
  lassign [hang_buffer $block $group $tap_nets $leaf_master "clkbuf_leaf_eco1_$index" A X CLOCK] buffer net
  foreach flop $group {
    [$flop findITerm CLK] connect $net
  }
  lappend clock_buffers $buffer
  lappend added $buffer
  incr index
}
puts "eco1_place: [llength $clock_buffers] new leaf buffers"

# Drive scan enable from the nearest net of its tree that has room, through a buffer for each group
set enable_nets {}
set frontier [list [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]]
while { [llength $frontier] > 0 } {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend enable_nets $net
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] } {
      lappend frontier [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
puts "eco1_place: [llength $enable_nets] nets in the scan enable tree"
set index 0
foreach group [nearest_groups $new_flops $max_fanout] {
  lassign [hang_buffer $block $group $enable_nets sg13g2_buf_1 "eco1_scan_en_$index" A X SIGNAL] buffer net
  foreach flop $group {
    set pin [$flop findITerm SCE]
    $pin disconnect
    $pin connect $net
  }
  lappend added $buffer
  incr index
}
puts "eco1_place: $index scan enable buffers"

legalize_new $block $added

# Scan chains: read each chain from its scan input, through buffers and inverters on the way
proc next_scan_pin { net } {
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if { $pin eq "SCD" } {
        return $iterm
      }
      if { [regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master] } {
        set out [[$iterm getInst] findITerm [expr { [string match sg13g2_inv_* $master] ? "Y" : "X" }]]
        lappend frontier [$out getNet]
      }
    }
  }
  return "NULL"
}

set chain_count 4
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order {}
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  while { [set pin [next_scan_pin $net]] ne "NULL" } {
    set flop [$pin getInst]
    lappend order $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend chains $order
  puts "eco1_place: chain $chain read, [llength $order] flops"
}

# Take a flop out of its chain: its scan input's net goes on to the next flop
proc unlink { flop } {
  set in_pin [$flop findITerm SCD]
  set in_net [$in_pin getNet]
  set next [next_scan_pin [[$flop findITerm Q] getNet]]
  $in_pin disconnect
  if { $next ne "NULL" } {
    $next disconnect
    $next connect $in_net
  }
}

# Put a flop into a chain after the given flop
set scan_q_nets 0
proc link_after { block before flop } {
  set q_net [[$before findITerm Q] getNet]
  set next [next_scan_pin $q_net]
  set in_pin [$flop findITerm SCD]
  $in_pin disconnect
  $in_pin connect $q_net
  if { $next ne "NULL" } {
    set out [[$flop findITerm Q] getNet]
    if { $out eq "NULL" } {
      # A plain name: a net named after the flop would carry its brackets and '$' into the netlist
      # and the parasitics, whose readers escape them differently
      global scan_q_nets
      set out [odb::dbNet_create $block "eco1_scan_q_[incr scan_q_nets]"]
      [$flop findITerm Q] connect $out
    }
    $next disconnect
    $next connect $out
  }
}

# The member of a chain nearest to a flop, never the chain's last, whose output drives scan_out
proc nearest_member { order flop } {
  set place [center $flop]
  set best ""
  foreach member [lrange $order 0 end-1] {
    set reach [distance $place [center $member]]
    if { $best eq "" || $reach < $best_distance } {
      set best $member
      set best_distance $reach
    }
  }
  return $best
}

proc insert_near { block order flop } {
  set before [nearest_member $order $flop]
  link_after $block $before $flop
  set position [lsearch -exact $order $before]
  return [linsert $order [expr { $position + 1 }] $flop]
}

# New flops into chain 3, whose strip holds the link transmitter
set last [expr { $chain_count - 1 }]
set order [lindex $chains $last]
foreach flop $new_flops {
  set order [insert_near $block $order $flop]
}
lset chains $last $order

# Move the strip boundaries east: each chain hands its westmost flops to the chain west of it
set total 0
foreach order $chains {
  incr total [llength $order]
}
set moved 0
for { set chain $last } { $chain > 0 } { incr chain -1 } {
  set target 0
  for { set k 0 } { $k < $chain } { incr k } {
    incr target [expr { $total / $chain_count + ($k < $total % $chain_count ? 1 : 0) }]
  }
  set west 0
  for { set k 0 } { $k < $chain } { incr k } {
    incr west [llength [lindex $chains $k]]
  }
  set count [expr { $target - $west }]
  if { $count <= 0 } {
    continue
  }
  set order [lindex $chains $chain]
  set body [lrange $order 0 end-1]
  set body [lsort -command { apply { { a b } { expr { [lindex [center $a] 0] - [lindex [center $b] 0] } } } } $body]
  set west_order [lindex $chains [expr { $chain - 1 }]]
  foreach flop [lrange $body 0 [expr { $count - 1 }]] {
    unlink $flop
    set position [lsearch -exact $order $flop]
    set order [lreplace $order $position $position]
    set west_order [insert_near $block $west_order $flop]
    incr moved
  }
  lset chains $chain $order
  lset chains [expr { $chain - 1 }] $west_order
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  puts "eco1_place: chain $chain now [llength [lindex $chains $chain]] flops"
}
puts "eco1_place: $moved flops handed to the chain west of them"
puts "eco1_place: $scan_q_nets flops read by no logic got an output net for their chain"

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT_ODB)
