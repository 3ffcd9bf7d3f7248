# Insertion delay and skew of each clock leaf that ECO 1 touched, at the slow corner on the sign-off
# extraction: the new leaf buffers (clkbuf_leaf_eco1_*) and the release's leaf nets that took a new
# flop on a free sink, against the whole tree
#
#   CLOCK_ODB=final.odb CLOCK_START_ODB=release.odb CLOCK_SPEF=slow.spef openroad -exit -no_init eco/eco1_clock_branches.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
proc give_up {message} {
  puts "eco1_clock_branches: FAIL, $message"
  exit 1
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach library [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib] {
  if {![file readable $library]} { give_up "cannot read $library" }
  read_liberty $library
}
foreach name {CLOCK_ODB CLOCK_START_ODB CLOCK_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { give_up "cannot read $name" }
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CLOCK_START_ODB)
set start_block [[$start_db getChip] getBlock]
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/flow/sdc/func.sdc
read_spef $::env(CLOCK_SPEF)
sta::find_timing 1
set port_arrival [get_property [get_pins u_pad_clk/pad] arrival_max_rise]

# Arrival at every register clock pin, from the pad's input
proc arrival { pin } {
  return [expr {[get_property $pin arrival_max_rise] - $::port_arrival}]
}
set all {}
foreach pin [all_registers -clock clk -clock_pins] {
  set a [get_property $pin arrival_max_rise]
  if {[string is double -strict $a] && abs($a) < 1e6} {
    lappend all [expr {$a - $port_arrival}]
  }
}
set all [lsort -real $all]
puts [format "eco1_clock_branches: whole tree %d register pins, insertion %.3f ns, skew %.3f ns" \
  [llength $all] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]

# The touched leaves: the drivers of the new flops' clock nets
set leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$start_block findInst $name] ne "NULL"} continue
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL" || ![[$inst getMaster] isSequential]} continue
  set net [$clk getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaves [[$iterm getInst] getName] $name
    }
  }
}
if {[dict size $leaves] == 0} { give_up "no new flop on a clock leaf" }
set worst_insertion 0
set worst_skew 0
dict for {driver new_flops} $leaves {
  # The sinks from the database, found by exact name (a glob reads a name's escaped brackets as a set)
  set pins {}
  foreach iterm [[[[$block findInst $driver] getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} { give_up "no timing pin for a sink of $driver" }
    lappend pins $pin
  }
  if {[llength $pins] == 0} { give_up "leaf $driver has no sink" }
  set arrivals [lsort -real [lmap pin $pins { arrival $pin }]]
  set kind [expr {[string match "clkbuf_leaf_eco1_*" $driver] ? "new leaf" : "release leaf"}]
  set insertion [lindex $arrivals end]
  set skew [expr {$insertion - [lindex $arrivals 0]}]
  puts [format "eco1_clock_branches: %-12s %-28s %2d sinks (%2d new) insertion %.3f ns, local skew %.3f ns" \
    $kind $driver [llength $arrivals] [llength $new_flops] $insertion $skew]
  set worst_insertion [expr {max($worst_insertion, $insertion)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
}
puts [format "eco1_clock_branches: %d touched leaves, latest insertion %.3f ns, largest local skew %.3f ns; whole tree %.3f to %.3f ns" \
  [dict size $leaves] $worst_insertion $worst_skew [lindex $all 0] [lindex $all end]]
