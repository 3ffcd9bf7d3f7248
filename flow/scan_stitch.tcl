# Scan chain stitching by placement

set block [ord::get_db_block]
set chain_count 4

# Find a pad pin's net, creating one where the pin is open
proc pad_net { block pad pin } {
  set iterm [[$block findInst $pad] findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${pad}_$pin"]
    $iterm connect $net
  }
  return $net
}

# Find a flop output's net, creating one where Q is open
proc output_net { block inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops with their locations
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set total [llength $flops]
puts "scan_stitch: $total scan flops"

# Cut the core into four strips of equal flop count, west to east
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  set strip [lrange $flops $start [expr { $start + $length - 1 }]]
  incr start $length

  # Go north up the strip's west half and back south down its east half
  set half [expr { ($length + 1) / 2 }]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr { $half - 1 }]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  # End no chain on a synchronizer's first stage, nor on an output link register whose pad
  # timing has no room for the scan_out load: swap it with the nearest flop before it
  set last [expr { [llength $order] - 1 }]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    set name [[lindex $order $index 0] getName]
    if { ![regexp {[./]stage1(\$|\\?\[|$)} $name] && ![regexp {u_link_tx[./]out_} $name] } {
      break
    }
  }
  if { $index < 0 } {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  if { $index != $last } {
    set tail [lindex $order $index]
    set order [lreplace $order $index $index [lindex $order $last]]
    set order [lreplace $order $last $last $tail]
  }
  lappend chains $order
}

# Connect each chain from scan_in to scan_out, with scan_en on every flop
set enable [pad_net $block u_pad_scan_en p2c]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous [pad_net $block u_pad_scan_in_$chain p2c]
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    foreach {pin net} [list SCD $previous SCE $enable] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set previous [output_net $block $inst]
  }

  # Replace the core's tie on scan_out with the chain's last flop, and drop the tie cell
  set out_pin [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set tie_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tie_net
  }
  puts "scan_stitch: chain $chain, [llength [lindex $chains $chain]] flops, ends on [[lindex [lindex $chains $chain] end 0] getName]"
}
