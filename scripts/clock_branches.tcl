# Clock arrivals by branch

set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(CLOCK_ODB)

proc give_up { message } {
  puts "clock_branches: FAIL, $message"
  exit 1
}

# Read one corner, the slow one unless CLOCK_CORNER names another
set corner [expr { [info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow" }]
set views [dict create \
  slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
if { ![dict exists $views $corner] } { give_up "no corner $corner" }
lassign [dict get $views $corner] cells pads memories
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach library [list \
  $kit/sg13g2_stdcell/lib/sg13g2_$cells.lib \
  $kit/sg13g2_io/lib/sg13g2_$pads.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memories.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$memories.lib] {
  if { ![file readable $library] } { give_up "cannot read $library" }
  read_liberty $library
}
if { ![file readable $odb] } { give_up "cannot read $odb" }
read_db $odb
set ::clock_tree_built 1
read_sdc $root/flow/sdc/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
sta::find_timing 1
puts "clock_branches: $odb at the $corner corner, parasitics estimated from placement"

set block [ord::get_db_block]
set port_arrival [get_property [get_pins u_pad_clk/pad] arrival_max_rise]

# Find the branch of a net: the first cell above it that the trunk script placed
proc branch_of { net } {
  global branch
  set name [$net getName]
  if { [info exists branch($name)] } {
    return $branch($name)
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || $driver eq "" } {
    set result "(no driver)"
  } else {
    set inst [$driver getInst]
    set inst_name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match clk_tap_* $inst_name] || [string match clk_sram_* $inst_name] \
           || [string match *lgcp* $master] || [string match clk_h* $inst_name] \
           || [string match clk_trunk_* $inst_name] || ![string match *buf* $master] } {
      set result $inst_name
    } else {
      set input [$inst findITerm A]
      set result [branch_of [$input getNet]]
    }
  }
  set branch($name) $result
  return $result
}

proc arrival_of { pin_name } {
  global port_arrival
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    give_up "no arrival at $pin_name"
  }
  return [expr { $arrival - $port_arrival }]
}

# Group the register and SRAM clock pins by branch
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set memory_pins [get_pins -quiet -of_objects $macros -filter "name == A_CLK || name == A_BIST_CLK"]
set memory_names [lmap pin $memory_pins { get_full_name $pin }]
set registers [lmap pin [all_registers -clock clk -clock_pins] {
  if { [get_full_name $pin] in $memory_names } continue
  set pin
}]
set all_arrivals {}
set worst_slew 0
set worst_pin ""
foreach pin [concat $registers $memory_pins] {
  set name [get_full_name $pin]
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if { $iterm eq "NULL" || $iterm eq "" } { give_up "no database pin $name" }
  set arrival [arrival_of $name]
  lappend arrivals([branch_of [$iterm getNet]]) $arrival
  lappend all_arrivals $arrival
  set slew [get_property $pin slew_max]
  if { [string is double -strict $slew] && $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin $name
  }
}
puts "clock_branches: [llength $all_arrivals] clock pins in [array size arrivals] branches"

# Report each branch, with the arrival at its head
puts [format "%-58s %6s %7s %7s %7s %7s" branch pins head min max spread]
foreach name [lsort -dictionary [array names arrivals]] {
  set values [lsort -real $arrivals($name)]
  set head ""
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A" } {
        set head [format "%.3f" [arrival_of "$name/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  puts [format "%-58s %6d %7s %7.3f %7.3f %7.3f" $name [llength $values] $head \
          [lindex $values 0] [lindex $values end] [expr { [lindex $values end] - [lindex $values 0] }]]
}
set all_arrivals [lsort -real $all_arrivals]
puts [format "clock_branches: all pins %.3f to %.3f ns, skew %.3f ns" [lindex $all_arrivals 0] \
        [lindex $all_arrivals end] [expr { [lindex $all_arrivals end] - [lindex $all_arrivals 0] }]]
puts [format "clock_branches: worst clock pin slew %.1f ps at %s" [expr { $worst_slew * 1000 }] $worst_pin]
