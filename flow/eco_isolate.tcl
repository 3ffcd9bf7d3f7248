# Buffering on the extracted parasitics of the ECO stage: load isolation on slow setup stages, and a
# buffer on each net over a slew limit. flow/eco.tcl calls both before its repair, while every net
# still has its extracted parasitics.
#
# On the extracted parasitics the repair can resize but not buffer (RSZ-0075, makeBufferedNet failed
# on every driver; runs e02 and e03). What it left in run e03 were the butterfly's sums into the FFT
# bank write data, where two weak drivers carry most of the miss: a saturation select
# (sg13g2_a21oi_2) that drives 8 loads and 136 fF in 0.76 ns, and a mux output (sg13g2_a21oi_2)
# that drives 97 fF of wire to the bank register in 0.62 ns.
#
# isolate_loads walks the worst path to each endpoint whose slow-corner setup slack is under the
# margin. Where a driver's stage (its cell and the wire after it) takes longer than the threshold,
# a buffer beside the driver takes over every load but the one on the path: the driver then sees
# the buffer's input and the wire to the critical load. That buffer is a small one (offpath_cell):
# in run f16 a sg13g2_buf_8 there (8 fF of input) raised a sg13g2_xnor2_1's load from 29 to 37 fF
# and its path lost 0.094 ns. Loads with less than offpath_slack ns of slack above the limit stay
# on the driver, and a stage whose other loads all do is left alone: in run e05 a buffer that took
# two loads off one endpoint's path put 0.336 ns on the next endpoint's path through them. Where the critical load is
# the only load, the buffer (buffer_cell) drives it, so that a strong cell drives the long wire in
# place of the weak one.
# Nets that reach a port and nets other than signal nets are left alone.

proc eco_pin_name { pin } {
  return [get_full_name $pin]
}

# Return a list of {driver_pin critical_load_pin stage_delay} for the stages over the threshold on
# the worst path of each endpoint under the slack limit
proc eco_slow_stages { slack_limit threshold max_endpoints } {
  set stages [dict create]
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $max_endpoints \
    -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
  set path_count 0
  foreach path $paths {
    incr path_count
    set points [get_property $path points]
    set count [llength $points]
    for { set i 1 } { $i < $count - 1 } { incr i } {
      set pin [get_property [lindex $points $i] pin]
      if { [get_property $pin direction] ne "output" } {
        continue
      }
      set before [get_property [lindex $points [expr { $i - 1 }]] arrival]
      set after [get_property [lindex $points [expr { $i + 1 }]] arrival]
      set stage [expr { $after - $before }]
      set load [get_property [lindex $points [expr { $i + 1 }]] pin]
      set name [eco_pin_name $pin]
      if { $stage > $threshold && ![dict exists $stages $name] } {
        dict set stages $name [list $pin $load $stage]
      }
    }
  }
  puts "eco: $path_count endpoints under $slack_limit ns, [dict size $stages] stages over $threshold ns"
  return [dict values $stages]
}

# Insert the isolating buffers; return the number inserted
proc isolate_loads { slack_limit threshold max_endpoints buffer_cell offpath_cell offpath_slack } {
  set block [ord::get_db_block]
  set inserted 0
  foreach stage [eco_slow_stages $slack_limit $threshold $max_endpoints] {
    lassign $stage pin load delay
    set driver [eco_pin_name $pin]
    set critical [eco_pin_name $load]
    set net_name [get_full_name [get_nets -of_objects $pin]]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      puts "eco: skip $driver, not a signal net between cells"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set others {}
    set kept 0
    foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if { [get_full_name $other] eq $critical } {
        continue
      }
      if { [get_property $other slack_max] > $slack_limit + $offpath_slack } {
        lappend others $other
      } else {
        incr kept
      }
    }
    if { [llength $others] == 0 && $kept > 0 } {
      puts "eco: skip $driver, its $kept other loads are within $offpath_slack ns of the limit"
      continue
    }
    lassign [$inst getLocation] x y
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    if { [llength $others] > 0 } {
      set loads $others
      set cell $offpath_cell
      set what "[llength $others] loads off the path ($kept kept)"
    } else {
      set loads [list $load]
      set cell $buffer_cell
      set what "its one load"
    }
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $loads \
      -location $location -buffer_name eco_isolate_$inserted -net_name eco_isolate_${inserted}_net
    puts "eco: buffer eco_isolate_$inserted ($cell) takes $what of $driver ([format %.3f $delay] ns stage)"
    incr inserted
  }
  return $inserted
}

# Buffer the nets whose slew comes near a limit, and the nets whose driver is too weak for its load
#
# On the extracted parasitics repair_design left two pins of run e03 over their limit: a
# sg13g2_nand3_1 drives 580 um of wire to the link's input word mux with 2.53 ns of slew, against
# the cell's 2.507 ns. The repair can resize here but not buffer (RSZ-0075), and the stage's reroute
# moves a long net's slew: in run f16 another sg13g2_nand3_1 net of that mux read 2.097 ns (84% of
# its limit) before the stage and 2.738 ns (109%) after its reroute. So every signal net with a
# pin over `fraction` of its slew limit gets a buffer (buffer_cell) beside its driver that takes all
# its loads, and so does every other net with a pin over `max_slew` ns (weak_cell).
#
# The second bound is for drivers too weak for their load. Run f23's final database had 86 nets with
# a slew over 0.9 ns at the slow corner, far under the 2.507 ns limit, and 645 over 0.7 ns; one, a
# sg13g2_o21ai_1 that drives 123 fF with 1.85 ns of slew in 1.48 ns, carried both of its setup
# misses (-0.256 ns). That cell has no larger size, so the repair could only swap its pins, and the
# load isolation below kept it on its wire, because one of its other loads was near the limit too.
#
# The checker lists up to 20,000 pins by slack, and the stage stops if the list was cut off at a pin
# whose slew could still be over either bound (its slack under the largest limit seen less the
# lower bound).
# Pads' pins are left out (sign-off judges them against the board load), and so are nets that
# reach a port or are driven by a pad or a macro, and hold delay cells under the first bound.
proc isolate_slew { buffer_cell fraction weak_cell max_slew } {
  set block [ord::get_db_block]
  set max_count 20000
  sta::redirect_string_begin
  report_check_types -max_slew -max_count $max_count -digits 4
  set text [sta::redirect_string_end]
  set nets [dict create]
  set rows 0
  set max_limit 0.0
  set last_slack 0.0
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)} $line \
           -> name limit slew slack] } {
      continue
    }
    incr rows
    set max_limit [expr { max($max_limit, $limit) }]
    set last_slack $slack
    if { $slew <= $fraction * $limit && $slew <= $max_slew } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      if { [llength [get_ports -quiet $name]] == 1 } {
        continue
      }
      error "eco: slew check row $name is neither one pin nor one port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } {
      continue
    }
    set net_name [get_full_name $net]
    dict set nets $net_name $net
    if { ![info exists slew_of($net_name)] || $slew > $slew_of($net_name) } {
      set slew_of($net_name) $slew
      set limit_of($net_name) $limit
    }
  }
  if { $rows == 0 } {
    error "eco: the slew check listed no pin"
  }
  set bound [expr { min($fraction * $max_limit, $max_slew) }]
  if { $rows >= $max_count && $last_slack <= $max_limit - $bound } {
    error "eco: $max_count slew checks read and the last one ($last_slack ns of slack) may still be over\
      [expr { $fraction * 100 }]% of its limit or $max_slew ns"
  }
  puts "eco: [dict size $nets] nets with a pin over [expr { $fraction * 100 }]% of its slew limit or\
    $max_slew ns ($rows pins read)"
  set inserted 0
  dict for { net_name net } $nets {
    set db_net [sta::sta_to_db_net $net]
    if { $db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0 } {
      continue
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    set driver [get_full_name $drivers]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_IOPad* $master] || [[$inst getMaster] isBlock] } {
      continue
    }
    # A hold delay cell is slow by design and sits on a path for its delay: a buffer after it would
    # take that delay away again
    if { [string match sg13g2_dlygate* $master] && $slew_of($net_name) <= $fraction * $limit_of($net_name) } {
      continue
    }
    set cell [expr { $slew_of($net_name) > $fraction * $limit_of($net_name) ? $buffer_cell : $weak_cell }]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [$inst getLocation] x y
    set dbu [[$block getTech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_slew_$inserted -net_name eco_slew_${inserted}_net
    puts "eco: buffer eco_slew_$inserted ($cell) takes the [llength $loads] loads of $driver ($master,\
      [format %.3f $slew_of($net_name)] ns)"
    incr inserted
  }
  return $inserted
}
