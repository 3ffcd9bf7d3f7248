# Clock insertion delay and skew at the slow corner

set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(CLOCK_ODB)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set insertion_limit [expr {[info exists ::env(INSERTION_MAX_NS)] ? $::env(INSERTION_MAX_NS) : 3.5}]
set skew_limit [expr {[info exists ::env(SKEW_MAX_NS)] ? $::env(SKEW_MAX_NS) : 0.6}]

proc give_up {message} {
  puts "clock_tree: FAIL, $message"
  exit 1
}

# Read the slow corner alone
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
foreach library $libraries {
  if {![file readable $library]} { give_up "cannot read $library" }
  read_liberty $library
}
if {![file readable $odb]} { give_up "cannot read $odb" }
read_db $odb
puts "clock_tree: $odb"

# Propagate the clocks of the functional mode
set ::clock_tree_built 1
read_sdc $root/flow/sdc/func.sdc

# Annotate the sign-off extraction, or estimate from placement where there is none
if {$spef ne "" && [file readable $spef]} {
  read_spef $spef
  puts "clock_tree: parasitics from $spef"
} else {
  source $root/flow/layer_rc.tcl
  estimate_parasitics -placement
  puts "clock_tree: no sign-off SPEF, parasitics estimated from placement"
}
sta::find_timing 1

# Collect the register and SRAM clock pins on clk
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set memory_pins [get_pins -quiet -of_objects $macros -filter "name == A_CLK || name == A_BIST_CLK"]
set memory_names [lmap pin $memory_pins { get_full_name $pin }]
# all_registers counts the SRAM clock pins of some macros too, so take them out to count each pin once
set registers [lmap pin [all_registers -clock clk -clock_pins] {
  if {[get_full_name $pin] in $memory_names} continue
  set pin
}]
puts "clock_tree: [llength $registers] register clock pins, [llength $memory_pins] SRAM clock pins on [llength $macros] SRAMs"
if {[llength $registers] == 0 || [llength $memory_pins] != 2 * [llength $macros] || [llength $macros] == 0} {
  give_up "the clock pins are not all found"
}

# Read the late rising arrival of clk at each pin, counted from the pad's input, so the pad is in it and the
# board driver of the SDC is not
set port_arrival [get_property [get_pins u_pad_clk/pad] arrival_max_rise]
set pad_arrival [get_property [get_pins u_pad_clk/p2c] arrival_max_rise]
puts [format "clock_tree: clk at the pad input %.3f ns, at its output %.3f ns" $port_arrival $pad_arrival]
set arrivals {}
set unclocked {}
foreach pin [concat $registers $memory_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend arrivals [list [expr {$arrival - $port_arrival}] [get_full_name $pin]]
  }
}
if {[llength $unclocked] > 0} {
  give_up "[llength $unclocked] clock pins have no arrival, such as [lrange $unclocked 0 2]"
}
set arrivals [lsort -real -index 0 $arrivals]

# Show the extremes
puts "clock_tree: earliest pins"
foreach entry [lrange $arrivals 0 2] { puts [format "  %.3f ns  %s" {*}$entry] }
puts "clock_tree: latest pins"
foreach entry [lrange $arrivals end-2 end] { puts [format "  %.3f ns  %s" {*}$entry] }
set memory_arrivals [lsort -real [lmap pin $memory_pins { expr {[get_property $pin arrival_max_rise] - $port_arrival} }]]
puts [format "clock_tree: SRAM clock pins from %.3f to %.3f ns" [lindex $memory_arrivals 0] [lindex $memory_arrivals end]]

# Judge both figures
# Skew is the spread of the late arrivals: the 5% derate scales it, and the early-late difference is left to sign-off timing
set insertion [lindex $arrivals end 0]
set skew [expr {$insertion - [lindex $arrivals 0 0]}]
set insertion_ok [expr {$insertion <= $insertion_limit}]
set skew_ok [expr {$skew <= $skew_limit}]
puts [format "clock_tree: insertion delay %.3f ns, limit %.2f ns: %s" $insertion $insertion_limit [expr {$insertion_ok ? "ok" : "MISS"}]]
puts [format "clock_tree: skew %.3f ns, limit %.2f ns: %s" $skew $skew_limit [expr {$skew_ok ? "ok" : "MISS"}]]
set verdict [expr {$insertion_ok && $skew_ok ? "PASS" : "FAIL"}]
puts [format "clock_tree: %s, insertion delay %.3f ns, skew %.3f ns over %d pins" $verdict $insertion $skew [llength $arrivals]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
