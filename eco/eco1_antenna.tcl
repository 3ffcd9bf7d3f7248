# ECO 1: diodes on the routed nets that break an antenna ratio, and the list of nets to route again
#
# The incremental route held every other net, so a violation can only be on a routed net. The diodes
# are placed with every other cell locked where it is, renamed eco1_antenna_N (numbered on from an
# earlier round's), and the nets that gained one are listed (ECO_NET_LIST, empty when there is no
# violation) for one more incremental route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN_ODB) $::env(ECO_SDC)
set block [ord::get_db_block]

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if { [$inst isPlaced] } {
    $inst setPlacementStatus LOCKED
  }
}

set antenna_report $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUT_ODB)]_before.log
set violations [check_antennas -report_file $antenna_report]
puts "eco1_antenna: $violations nets over an antenna ratio after the route"
# A held net that the route took in (named in a router fault) can be one the release marked
# dont_touch, a clock trunk net among them, and a diode cannot join such a net: the mark comes off
# the nets over a ratio for the repair and goes back on after it
set untouched {}
set report [open $antenna_report r]
while { [gets $report line] >= 0 } {
  if { [regexp {^\s*Net:\s*(\S+)} $line -> name] } {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "eco1_antenna: net $name of the antenna report is not in the database"
    }
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch false
      lappend untouched $net
      puts "eco1_antenna: dont_touch taken off $name for its diode"
    }
  }
}
close $report
if { $violations > 0 } {
  repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
}
foreach net $untouched {
  $net setDoNotTouch true
}

# Diodes of an earlier round keep their names; the new ones are numbered on from them
set numbered 0
foreach inst [$block getInsts] {
  if { [regexp {^eco1_antenna_(\d+)$} [$inst getName] -> number] && $number > $numbered } {
    set numbered $number
  }
}
set diodes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $statuses $name] } {
    $inst setPlacementStatus [dict get $statuses $name]
  } else {
    incr diodes
    $inst rename "eco1_antenna_[expr { $numbered + $diodes }]"
  }
}
puts "eco1_antenna: $diodes diodes inserted"
check_placement -verbose

set channel [open $::env(ECO_NET_LIST) w]
set listed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] } {
    puts $channel $name
    incr listed
  }
}
close $channel
puts "eco1_antenna: $listed nets gained a diode and are listed in $::env(ECO_NET_LIST)"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT_ODB)
