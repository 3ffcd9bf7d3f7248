# Clock network power by role and cell

# The clock network's power depends on the clock alone, so it is judged on a tree database before
# routing, at the typical corner with the functional mode's clocks propagated. Data activity is left
# at the tool's default, so only the clock network rows are figures to compare.
set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(CLOCK_ODB)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set table_file [expr {[info exists ::env(CLOCK_POWER_TABLE)] ? $::env(CLOCK_POWER_TABLE) : ""}]

proc give_up {message} {
  puts "clock_power: FAIL, $message"
  exit 1
}

# Read the typical corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib]
foreach library $libraries {
  if {![file readable $library]} { give_up "cannot read $library" }
  read_liberty $library
}
if {![file readable $odb]} { give_up "cannot read $odb" }
read_db $odb
puts "clock_power: $odb"

set ::clock_tree_built 1
read_sdc $root/flow/sdc/func.sdc
if {$spef ne ""} {
  if {![file readable $spef]} { give_up "cannot read $spef" }
  read_spef $spef
  puts "clock_power: parasitics from $spef"
} else {
  source $root/flow/layer_rc.tcl
  estimate_parasitics -placement
  puts "clock_power: parasitics estimated from placement"
}

# Name the role of a clock cell from the flow's and the tree builder's names
proc role_of {name master} {
  if {[string match *lgcp* $master]} { return gate }
  foreach {pattern role} {
    clk_trunk_* trunk  clk_gates_* gate_head  clk_gate_leaf_* gate_leaf  clk_h* htree  clk_node_* htree
    clk_tap_* tap  clk_sram_* sram
    clkload* dummy  clkbuf_leaf_* leaf  clkbuf_* branch  clk_pad_* balance  clk_leaf_* leaf_split
    clk_fan_* fanout_split
  } {
    if {[string match $pattern $name]} { return $role }
  }
  return other
}

# Find the clock network: the drivers of clock nets, and the dummy loads, which drive nothing
set block [ord::get_db_block]
array set clock_cell {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match *IOPad* $master]} continue
  set clock_cell([string map {\\ {}} [$inst getName]]) $master
}
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    set clock_cell([string map {\\ {}} [$inst getName]]) [[$inst getMaster] getName]
  }
}
if {[array size clock_cell] == 0} { give_up "no clock cells found" }

# Sum their power by role and cell
set scene [sta::cmd_scene]
array set power {}
array set count {}
set cells 0
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {![info exists clock_cell($name)]} continue
  set master $clock_cell($name)
  set value [lindex [sta::instance_power $inst $scene] 3]
  if {![string is double -strict $value]} { give_up "no power for $name" }
  set key "[role_of $name $master] $master"
  if {![info exists power($key)]} {
    set power($key) 0.0
    set count($key) 0
  }
  set power($key) [expr {$power($key) + $value}]
  incr count($key)
  set total [expr {$total + $value}]
  incr cells
}
if {$cells != [array size clock_cell]} {
  give_up "[array size clock_cell] clock cells in the database, $cells found by the timer"
}

# Report the table
set lines [list "role\tcell\tcount\tpower_mw\tper_cell_uw"]
foreach key [lsort [array names power]] {
  lassign $key role master
  lappend lines [format "%s\t%s\t%d\t%.3f\t%.2f" $role $master $count($key) [expr {$power($key) * 1e3}] \
                   [expr {$power($key) * 1e6 / $count($key)}]]
}
foreach line $lines { puts "clock_power: $line" }
puts [format "clock_power: %d clock cells, %.3f mW at the typical corner" $cells [expr {$total * 1e3}]]

# Report the slowest edge at a register or SRAM clock pin
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { give_up "no slew at [get_full_name $pin]" }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} { give_up "no register clock pins" }
puts [format "clock_power: slowest clock pin edge %.1f ps at %s (typical corner)" [expr {$worst * 1e3}] $worst_pin]
if {$table_file ne ""} {
  set out [open $table_file w]
  puts $out [join $lines \n]
  close $out
}
