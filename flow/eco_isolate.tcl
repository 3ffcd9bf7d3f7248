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
    set net [$block findNet $net_name]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      puts "eco: skip $driver, not a signal net between cells"
      continue
    }
    set inst [$block findInst [string range $driver 0 [expr { [string last / $driver] - 1 }]]]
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

# Buffer the nets that break a slew limit after the repair
#
# On the extracted parasitics repair_design left two pins of run e03 over their limit: a
# sg13g2_nand3_1 drives 580 um of wire to the link's input word mux with 2.53 ns of slew, against
# the cell's 2.507 ns. The checker's violators (pads left out, their pins are judged against the
# board load in sign-off) name the nets; a buffer beside the driver takes all its loads.
proc isolate_slew { buffer_cell } {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      error "eco: slew violator $name is not one pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] != 1 } {
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  set inserted 0
  dict for { net_name net } $nets {
    set db_net [$block findNet $net_name]
    if { $db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0 } {
      continue
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      continue
    }
    set driver [get_full_name $drivers]
    set inst [$block findInst [string range $driver 0 [expr { [string last / $driver] - 1 }]]]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_IOPad* $master] || [[$inst getMaster] isBlock] } {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [$inst getLocation] x y
    set dbu [[$block getTech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_slew_$inserted -net_name eco_slew_${inserted}_net
    puts "eco: buffer eco_slew_$inserted takes the [llength $loads] loads of $driver ($master)"
    incr inserted
  }
  return $inserted
}
