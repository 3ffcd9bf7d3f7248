# OpenROAD part of eco/route_changed.py: route only the listed nets of a routed database again.
#
# eco/route_changed.py runs this file four times, each in a session of its own, with RC_STEP set:
#   prepare  read the input .odb; check the net list; write the wire and cell signatures of the input
#            and the input as DEF for the scratch session
#   route    scratch session from that DEF (read from the .odb this way the router crashed in other
#            projects): drop the listed nets' wires, make every other net special with its shapes as
#            special wiring, so that the router reads them as fixed and cannot rip them up or read
#            their extension points (DRT-1010); route the listed nets; dump their wiring
#   splice   read the input .odb again, replace the listed nets' wiring by the dump, write the output
#   verify   read the output .odb back: signatures, opens, antennas
# Every step reads its settings from RC_* variables (see eco/route_changed.py) and writes files into
# RC_WORK. An error anywhere ends the session with a non-zero exit code.

proc rc_log { msg } {
  puts "route_changed: $msg"
  flush stdout
}

proc rc_env { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# Net names, one a line; '#' starts a comment; blank lines are skipped
proc rc_read_names { file } {
  set names {}
  set seen [dict create]
  set f [open $file r]
  while { [gets $f line] >= 0 } {
    set line [string trim [lindex [split $line "#"] 0]]
    if { $line eq "" } {
      continue
    }
    if { ![dict exists $seen $line] } {
      dict set seen $line 1
      lappend names $line
    }
  }
  close $f
  return $names
}

proc rc_terms { net } {
  return [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
}

# The wire exactly as stored: every opcode and operand
proc rc_wire_raw { wire } {
  if { $wire eq "NULL" } {
    return "-"
  }
  set n [$wire length]
  set raw {}
  for { set i 0 } { $i < $n } { incr i } {
    lappend raw "[$wire getOpcode $i]:[$wire getData $i]"
  }
  return [join $raw " "]
}

# The operands of the RECT patches of a wire, in order. The decoder's getRect takes references that
# the Tcl binding cannot pass, so they are read from the stored wire: opcode 14, then three operands.
proc rc_wire_rects { wire } {
  set rects {}
  set n [$wire length]
  for { set i 0 } { $i < $n } { incr i } {
    if { ([$wire getOpcode $i] & 31) == 14 } {
      lappend rects [list [$wire getData $i] [$wire getData [expr { $i + 1 }]] \
                          [$wire getData [expr { $i + 2 }]] [$wire getData [expr { $i + 3 }]]]
      incr i 3
    }
  }
  return $rects
}

# A wire as a list of operations, with junctions named by the ordinal of the point or via they
# refer to, so that two encodings of one wiring compare equal
proc rc_wire_ops { wire } {
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set rects [rc_wire_rects $wire]
  set rect_index 0
  set ordinal 0
  set ordinals [dict create]
  set ops {}
  while { [set op [$dec next]] != $odb::dbWireDecoder_END_DECODE } {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list P [[$dec getLayer] getName] [$dec getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend ops [list J [dict get $ordinals [$dec getJunctionValue]] [$dec getWireType]]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend ops [list S [dict get $ordinals [$dec getJunctionValue]] [$dec getWireType]]
      } \
      $odb::dbWireDecoder_VWIRE {
        lappend ops [list W [dict get $ordinals [$dec getJunctionValue]] [$dec getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        dict set ordinals [$dec getJunctionId] $ordinal
        incr ordinal
        lappend ops [concat T [$dec getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        dict set ordinals [$dec getJunctionId] $ordinal
        incr ordinal
        lappend ops [concat E [$dec getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set ordinals [$dec getJunctionId] $ordinal
        incr ordinal
        lappend ops [list TV [[$dec getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        dict set ordinals [$dec getJunctionId] $ordinal
        incr ordinal
        lappend ops [list BV [[$dec getVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend ops [concat R [lindex $rects $rect_index]]
        incr rect_index
      } \
      $odb::dbWireDecoder_RULE {
        lappend ops [list RULE [[$dec getRule] getName]]
      } \
      default {
        error "route_changed: wire of net [[$wire getNet] getName] has an operation ($op) this script does not copy"
      }
  }
  return $ops
}

# Write the wire and the placement of the whole block, to compare input and output by file
proc rc_write_signatures { block wires_file cells_file } {
  set f [open $wires_file w]
  set n 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    puts $f "[$net getName]\t[rc_wire_raw [$net getWire]]"
    incr n
  }
  close $f
  set f [open $cells_file w]
  foreach inst [$block getInsts] {
    set loc [$inst getLocation]
    puts $f "[$inst getName]\t[[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]\
      [$inst getPlacementStatus]"
  }
  close $f
  return $n
}

proc rc_write_counts { file counts } {
  set f [open $file w]
  dict for { key value } $counts {
    puts $f "$key $value"
  }
  close $f
}

# ---------------------------------------------------------------------------------------------------
proc rc_prepare {} {
  set work $::env(RC_WORK)
  if { [catch { read_db $::env(RC_INPUT) } msg] } {
    error "route_changed: cannot read $::env(RC_INPUT): $msg"
  }
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    error "route_changed: $::env(RC_INPUT) holds no block"
  }
  set names [rc_read_names $::env(RC_NETS)]
  if { [llength $names] == 0 } {
    error "route_changed: the net list $::env(RC_NETS) names no net"
  }
  # Special and supply nets are the grid's: a fault against one is mended by the routed net alone
  set f [open $work/special_nets.txt w]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      puts $f [$net getName]
    }
  }
  close $f
  set missing {}
  set refused {}
  set listed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      lappend missing $name
    } elseif { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      lappend refused $name
    } else {
      dict set listed $name 1
    }
  }
  if { [llength $missing] > 0 } {
    error "route_changed: [llength $missing] listed nets are not in the database, e.g. [lrange $missing 0 4]"
  }
  if { [llength $refused] > 0 } {
    error "route_changed: [llength $refused] listed nets are special or supply nets, e.g. [lrange $refused 0 4]"
  }
  # A net with pins but no wires that is not listed would stay open in the output
  set open {}
  set regular 0
  set listed_wired 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    incr regular
    set name [$net getName]
    if { [dict exists $listed $name] } {
      if { [$net getWire] ne "NULL" } {
        incr listed_wired
      }
    } elseif { [$net getWire] eq "NULL" && [rc_terms $net] >= 2 } {
      lappend open $name
    }
  }
  if { [llength $open] > 0 } {
    set f [open $work/unlisted_open_nets.txt w]
    puts $f [join $open "\n"]
    close $f
    error "route_changed: [llength $open] nets have pins but no wires and are not listed\
      (e.g. [lrange $open 0 4]; all in $work/unlisted_open_nets.txt): list them"
  }
  set f [open $work/nets.txt w]
  puts $f [join [dict keys $listed] "\n"]
  close $f
  rc_log "prepare: [dict size $listed] listed nets found ($listed_wired with wires, to drop), $regular regular nets"
  rc_write_signatures $block $work/wires_in.txt $work/cells_in.txt
  write_def $work/scratch_in.def
  rc_log "prepare: signatures and scratch DEF written"

  rc_write_counts $work/prepare.counts [dict create listed [dict size $listed] listed_wired $listed_wired \
    regular $regular]
}

# ---------------------------------------------------------------------------------------------------
# Make a net special with the shapes of its wire as special wiring, and drop the wire
proc rc_hold_net { net pitr path pshape } {
  set wire [$net getWire]
  set boxes 0
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    $pitr begin $wire
    while { [$pitr getNextPath $path] } {
      while { [$pitr getNextShape $pshape] } {
        set shape [$pshape cget -shape]
        if { [$shape isVia] } {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          if { [catch { odb::dbSBox_create $swire $via $x $y NONE } msg] } {
            error "route_changed: cannot hold via [$via getName] ([$via getObjectName]) at $x $y of net [$net getName]: $msg"
          }
        } else {
          if { [catch { odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                          [$shape xMax] [$shape yMax] NONE } msg] } {
            error "route_changed: cannot hold a segment of net [$net getName] ([$shape getTechLayer]): $msg"
          }
        }
        incr boxes
      }
    }
    # The path iterator leaves the patches out: place them at the point before them, on its layer
    set rects [rc_wire_rects $wire]
    if { [llength $rects] > 0 } {
      set dec [odb::dbWireDecoder]
      $dec begin $wire
      set index 0
      while { [set op [$dec next]] != $odb::dbWireDecoder_END_DECODE } {
        if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION } {
          set layer [$dec getLayer]
        } elseif { $op == $odb::dbWireDecoder_POINT } {
          lassign [$dec getPoint] px py
        } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
          lassign [$dec getPoint_ext] px py
        } elseif { $op == $odb::dbWireDecoder_RECT } {
          lassign [lindex $rects $index] x1 y1 x2 y2
          odb::dbSBox_create $swire $layer [expr { $px + $x1 }] [expr { $py + $y1 }] \
            [expr { $px + $x2 }] [expr { $py + $y2 }] NONE
          incr index
          incr boxes
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $boxes
}

proc rc_count_faults { report } {
  if { ![file exists $report] } {
    return -1
  }
  set f [open $report r]
  set n 0
  while { [gets $f line] >= 0 } {
    if { [string match "violation type:*" [string trim $line]] } {
      incr n
    }
  }
  close $f
  return $n
}

proc rc_count_antennas { report } {
  if { ![file exists $report] } {
    return -1
  }
  set f [open $report r]
  set text [read $f]
  close $f
  # check_antennas writes one 'Net: name' line for each violating net
  return [regexp -all -line {^\s*Net:? } $text]
}

proc rc_route {} {
  set work $::env(RC_WORK)
  set threads $::env(RC_THREADS)
  set_thread_count $threads
  foreach lef $::env(RC_LEFS) {
    read_lef $lef
  }
  read_def $work/scratch_in.def
  set block [ord::get_db_block]
  set names [rc_read_names $work/nets.txt]
  set listed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "route_changed: listed net $name is missing from the scratch DEF"
    }
    dict set listed $name $net
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set pitr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $listed [$net getName]] } {
      continue
    }
    incr boxes [rc_hold_net $net $pitr $path $pshape]
    incr held
  }
  rc_log "route: [dict size $listed] nets to route; $held nets held as special wiring ($boxes shapes)"

  # Global route the listed nets alone, with the route stage's layer settings. The global router
  # does not count the held special wiring as used (its derated resources equal the route stage's),
  # so its guides may cross held wires. Giving the listed nets their own guides from the release
  # instead made no difference in a trial (45 faults after iteration 6, against 37): the faults
  # that stay are at pins (see runs/e07_eco_route_trial.rst).
  source $::env(RC_FASTROUTE_TCL)
  set t0 [clock seconds]
  global_route -congestion_iterations 50 -verbose
  rc_log "route: global route done in [expr { [clock seconds] - $t0 }] s"

  set drc $work/route_drc.rpt
  file delete $drc
  set t0 [clock seconds]
  # The routing layers are the global router's (set_routing_layers in RC_FASTROUTE_TCL)
  detailed_route -output_drc $drc -or_seed 1 -droute_end_iter $::env(RC_END_ITER) -verbose 1
  set route_s [expr { [clock seconds] - $t0 }]
  set faults [rc_count_faults $drc]
  rc_log "route: detailed route done in $route_s s, $faults faults"

  # Nets the router left without wires
  set unrouted {}
  dict for { name net } $listed {
    if { [$net getWire] eq "NULL" && [rc_terms $net] >= 2 } {
      lappend unrouted $name
    }
  }
  check_antennas -report_file $work/route_antennas.rpt
  set antennas [rc_count_antennas $work/route_antennas.rpt]
  rc_log "route: [llength $unrouted] listed nets without wires, $antennas nets over an antenna ratio"
  rc_write_counts $work/route.counts [dict create held $held held_shapes $boxes faults $faults \
    route_seconds $route_s unrouted [llength $unrouted] antennas $antennas]
  if { $faults != 0 || [llength $unrouted] > 0 } {
    write_def $work/scratch_failed.def
    # With RC_ALLOW_FAULTS (the last round of --allow-faults) a routed result with faults is kept, so
    # that sign-off judges it; a net left without wires never is
    if { [rc_env RC_ALLOW_FAULTS 0] && [llength $unrouted] == 0 } {
      rc_log "route: WARNING: $faults faults kept in the output (report $drc)"
    } else {
      error "route_changed: the router left $faults faults and [llength $unrouted] unrouted nets\
        (report $drc, scratch $work/scratch_failed.def)"
    }
  }

  # Dump the listed nets' wiring
  set f [open $work/wires_routed.txt w]
  set block_vias {}
  dict for { name net } $listed {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    puts $f [list NET $name]
    foreach op [rc_wire_ops $wire] {
      puts $f $op
      if { [lindex $op 0] eq "BV" } {
        lappend block_vias [lindex $op 1]
      }
    }
    puts $f END
  }
  close $f
  set f [open $work/vias_routed.txt w]
  puts $f [join [lsort -unique $block_vias] "\n"]
  close $f
  rc_log "route: wiring of [dict size $listed] nets dumped ([llength [lsort -unique $block_vias]] block vias used)"
}

# ---------------------------------------------------------------------------------------------------
proc rc_encode { block net ops } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set tech [[$block getDb] getTech]
  set enc [odb::dbWireEncoder]
  $enc begin $wire
  set ids {}
  foreach op $ops {
    set args [lrange $op 1 end]
    switch -- [lindex $op 0] {
      P {
        set layer [$tech findLayer [lindex $args 0]]
        if { $layer eq "NULL" } {
          error "route_changed: no layer [lindex $args 0]"
        }
        $enc newPath $layer [lindex $args 1]
      }
      J { $enc newPath [lindex $ids [lindex $args 0]] [lindex $args 1] }
      S { $enc newPathShort [lindex $ids [lindex $args 0]] [lindex $args 1] }
      W { $enc newPathVirtualWire [lindex $ids [lindex $args 0]] [lindex $args 1] }
      T { lappend ids [$enc addPoint [lindex $args 0] [lindex $args 1]] }
      E { lappend ids [$enc addPoint [lindex $args 0] [lindex $args 1] [lindex $args 2]] }
      TV {
        set via [$tech findVia [lindex $args 0]]
        if { $via eq "NULL" } {
          error "route_changed: no technology via [lindex $args 0]"
        }
        lappend ids [$enc addTechVia $via]
      }
      BV {
        set via [$block findVia [lindex $args 0]]
        if { $via eq "NULL" } {
          error "route_changed: no via [lindex $args 0] in the output block"
        }
        lappend ids [$enc addVia $via]
      }
      R { $enc addRect {*}$args }
      default { error "route_changed: operation $op is not copied" }
    }
  }
  $enc end
  return $wire
}

proc rc_splice {} {
  set work $::env(RC_WORK)
  read_db $::env(RC_INPUT)
  set block [ord::get_db_block]
  set f [open $work/wires_routed.txt r]
  set name ""
  set spliced 0
  set mismatched {}
  while { [gets $f line] >= 0 } {
    if { [lindex $line 0] eq "NET" } {
      set name [lindex $line 1]
      set ops {}
    } elseif { $line eq "END" } {
      set net [$block findNet $name]
      if { $net eq "NULL" || [$net isSpecial] } {
        error "route_changed: routed net $name is missing from the output database or special there"
      }
      set wire [rc_encode $block $net $ops]
      # Read the new wire back and compare it with the router's
      if { [rc_wire_ops $wire] ne $ops } {
        lappend mismatched $name
      }
      incr spliced
    } else {
      lappend ops $line
    }
  }
  close $f
  if { [llength $mismatched] > 0 } {
    error "route_changed: [llength $mismatched] spliced wires differ from the router's, e.g. [lrange $mismatched 0 4]"
  }
  rc_log "splice: wiring of $spliced nets copied into the input database; each read back equal"
  write_db $::env(RC_OUTPUT)
  rc_write_counts $work/splice.counts [dict create spliced $spliced]
  rc_log "splice: $::env(RC_OUTPUT) written"
}

# ---------------------------------------------------------------------------------------------------
proc rc_verify {} {
  set work $::env(RC_WORK)
  set_thread_count $::env(RC_THREADS)
  read_db $::env(RC_OUTPUT)
  set block [ord::get_db_block]
  rc_write_signatures $block $work/wires_out.txt $work/cells_out.txt
  set open {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" && [rc_terms $net] >= 2 } {
      lappend open [$net getName]
    }
  }
  check_antennas -report_file $work/antennas.rpt
  set antennas [rc_count_antennas $work/antennas.rpt]
  rc_log "verify: [llength $open] nets with pins but no wires; $antennas nets over an antenna ratio (whole chip)"
  if { [rc_env RC_DEF] ne "" } {
    write_def $::env(RC_DEF)
    rc_log "verify: $::env(RC_DEF) written"
  }
  rc_write_counts $work/verify.counts [dict create open [llength $open] antennas $antennas]
}

switch -- $::env(RC_STEP) {
  prepare { rc_prepare }
  route { rc_route }
  splice { rc_splice }
  verify { rc_verify }
  default { error "route_changed: unknown step $::env(RC_STEP)" }
}
