# Test sets for eco/route_changed.py on a copy of a routed database (run e07).
#
#   TRIAL_IN=release.odb TRIAL_OUT=dir TRIAL_KIND=nets|buffers openroad -exit eco/route_trial_set.tcl
#
# nets:    drop the wires and guides of about 3,500 signal nets near the east column (where
#          u_core.u_link_tx sits), of the 80 nets whose pins span furthest from west to east, and of
#          every net whose wire ends in an extension point; write dir/in.odb and dir/nets.txt
# buffers: take out the fill, insert TRIAL_BUFFERS (50) buffers with insert_buffer on long nets,
#          legalize them with every other cell LOCKED, fill again; the nets of the buffers lose
#          their wires and guides; write dir/in.odb and dir/nets.txt
# Neither is an ECO; both only exercise the routing step.

if { [info exists ::env(TRIAL_LIBS)] } {
  foreach lib $::env(TRIAL_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
set out $::env(TRIAL_OUT)
file mkdir $out

proc has_extension { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op == $odb::dbWireDecoder_POINT_EXT } {
      return 1
    }
  }
  return 0
}

# Bounding box of a net's pins
proc pin_box { net } {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    set b [[$iterm getInst] getBBox]
    set x [expr { ([$b xMin] + [$b xMax]) / 2 }]
    set y [expr { ([$b yMin] + [$b yMax]) / 2 }]
    set x0 [expr { min($x0, $x) }]; set x1 [expr { max($x1, $x) }]
    set y0 [expr { min($y0, $y) }]; set y1 [expr { max($y1, $y) }]
  }
  foreach bterm [$net getBTerms] {
    set b [$bterm getBBox]
    set x [expr { ([$b xMin] + [$b xMax]) / 2 }]
    set y [expr { ([$b yMin] + [$b yMax]) / 2 }]
    set x0 [expr { min($x0, $x) }]; set x1 [expr { max($x1, $x) }]
    set y0 [expr { min($y0, $y) }]; set y1 [expr { max($y1, $y) }]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc drop { net } {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

proc write_list { file names } {
  set f [open $file w]
  puts $f [join $names "\n"]
  close $f
}

set candidates {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  lappend candidates $net
}

if { $::env(TRIAL_KIND) eq "nets" } {
  # Extension-point nets
  set extended {}
  set chosen [dict create]
  foreach net $candidates {
    if { [has_extension [$net getWire]] } {
      lappend extended [$net getName]
      dict set chosen [$net getName] ext
    }
  }
  # Long nets: the widest west-to-east pin spans
  set spans {}
  foreach net $candidates {
    if { [dict exists $chosen [$net getName]] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    lassign [pin_box $net] x0 y0 x1 y1
    lappend spans [list [$net getName] [expr { $x1 - $x0 }] [expr { $x1 - $x0 + $y1 - $y0 }]]
  }
  set long {}
  foreach item [lrange [lsort -real -decreasing -index 1 $spans] 0 79] {
    lappend long [lindex $item 0]
    dict set chosen [lindex $item 0] long
  }
  set first [lindex [lsort -real -decreasing -index 1 $spans] 0]
  set last [lindex [lsort -real -decreasing -index 1 $spans] 79]
  puts "trial: 80 long nets, x spans [expr { [lindex $last 1] / 1000.0 }] to [expr { [lindex $first 1] / 1000.0 }] um"
  # East column: the link transmitter's rows, nets by the x of their pins' centre, east first
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst [$block getInsts] {
    if { [string match u_core.u_link_tx.* [$inst getName]] } {
      set b [$inst getBBox]
      set x0 [expr { min($x0, [$b xMin]) }]; set x1 [expr { max($x1, [$b xMax]) }]
      set y0 [expr { min($y0, [$b yMin]) }]; set y1 [expr { max($y1, [$b yMax]) }]
    }
  }
  puts "trial: u_core.u_link_tx cells lie in x [expr { $x0 / 1000.0 }] to [expr { $x1 / 1000.0 }] um, y [expr { $y0 / 1000.0 }] to [expr { $y1 / 1000.0 }] um"
  set east {}
  foreach net $candidates {
    if { [dict exists $chosen [$net getName]] } {
      continue
    }
    lassign [pin_box $net] a b c d
    set cx [expr { ($a + $c) / 2.0 }]
    set cy [expr { ($b + $d) / 2.0 }]
    if { $cy >= $y0 && $cy <= $y1 && $cx >= $x0 } {
      lappend east [list [$net getName] $cx]
    }
  }
  set east_names {}
  foreach item [lrange [lsort -real -decreasing -index 1 $east] 0 3499] {
    lappend east_names [lindex $item 0]
    dict set chosen [lindex $item 0] east
  }
  puts "trial: [llength $east_names] east nets (pin centres east of [expr { [lindex [lindex [lsort -real -decreasing -index 1 $east] 3499] 1] / 1000.0 }] um)"
  puts "trial: [llength $extended] nets with extension points"
  foreach name [dict keys $chosen] {
    drop [$block findNet $name]
  }
  write_list $out/nets.txt [dict keys $chosen]
  write_list $out/nets_ext.txt $extended
  write_list $out/nets_long.txt $long
  write_list $out/nets_east.txt $east_names
  puts "trial: [dict size $chosen] nets lose their wires and guides"
} else {
  # Buffers on long nets: the driver's half of the sinks, furthest first, goes behind a buffer
  # placed at the middle of the net's pins
  set count [expr { [info exists ::env(TRIAL_BUFFERS)] ? $::env(TRIAL_BUFFERS) : 50 }]
  set spans {}
  foreach net $candidates {
    if { [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set has_macro 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isPad] } {
        set has_macro 1
      }
    }
    if { $has_macro } {
      continue
    }
    lassign [pin_box $net] x0 y0 x1 y1
    lappend spans [list $net [expr { $x1 - $x0 + $y1 - $y0 }] [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
  }
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
  remove_fillers
  set changed {}
  set buffers {}
  set i 0
  foreach item [lrange [lsort -real -decreasing -index 1 $spans] 0 [expr { $count - 1 }]] {
    lassign $item net span cx cy
    # The loads: every sink pin of the net
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins [$iterm getName]]
      }
    }
    set name [format "eco_trial_buf_%02d" $i]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr { $cx / 1000.0 }] [expr { $cy / 1000.0 }]] \
      -buffer_name $name -net_name ${name}_out
    lappend buffers $name
    lappend changed [$net getName]
    incr i
  }
  # insert_buffer appends a number to the names that it is given
  set buffers {}
  foreach inst [$block getInsts] {
    if { [string match eco_trial_buf_* [$inst getName]] } {
      lappend buffers [$inst getName]
    }
  }
  # Every other cell LOCKED while the buffers are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $buffers [$inst getName]] < 0 && [$inst getPlacementStatus] in {PLACED} } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set moved 0
  foreach inst [$block getInsts] {
    if { [dict exists $statuses [$inst getName]] && [lsearch -exact $buffers [$inst getName]] < 0 } {
      if { [$inst getPlacementStatus] ne [dict get $statuses [$inst getName]] } {
        incr moved
      }
    }
  }
  puts "trial: $moved old cells with a changed placement status"
  set names {}
  foreach buffer $buffers {
    set inst [$block findInst $buffer]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        drop $net
        lappend names [$net getName]
      }
    }
  }
  set names [lsort -unique $names]
  write_list $out/nets.txt $names
  write_list $out/buffers.txt $buffers
  puts "trial: [llength $buffers] buffers inserted and legalized; [llength $names] nets lose their wires and guides"
}

write_db $out/in.odb
puts "trial: $out/in.odb written"
