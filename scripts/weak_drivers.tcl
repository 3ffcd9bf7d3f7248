# Drivers too weak for their load: every signal net's slew at the slow corner on the sign-off
# extraction, held to a tenth of the clock period
#
# Sign-off holds each pin to its Liberty limit (2.507 ns for most cells), far over what a net on a
# timed path should take. Run f23's final database met every limit, yet a sg13g2_o21ai_1 drove
# 123 fF with 1.85 ns of slew and carried both of its setup misses. This check fails on every signal
# net with a pin over WEAK_MAX_NS (0.85 ns, a tenth of the 8.474 ns period) at the slow corner.
# Left out, each with its reason: nets that reach a port or are driven by a pad (sign-off judges pads
# against the board load), clock nets (sign-off's clock checks judge them), and nets driven by a hold
# delay cell (sg13g2_dlygate*), which is slow by design and sits on a path for its delay.

set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(WEAK_ODB)
set spef $::env(WEAK_SPEF)
set max_slew [expr {[info exists ::env(WEAK_MAX_NS)] ? $::env(WEAK_MAX_NS) : 0.85}]

proc give_up {message} {
  puts "weak_drivers: FAIL, $message"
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
if {![file readable $spef]} { give_up "cannot read the sign-off extraction $spef" }
read_db $odb
set ::clock_tree_built 1
read_sdc $root/flow/sdc/func.sdc
read_spef $spef
puts "weak_drivers: $odb"
puts "weak_drivers: parasitics from $spef"

# Every pin's slew against its limit, worst slack first, with nothing cut off
set pin_count [llength [get_pins -hierarchical *]]
if {$pin_count == 0} { give_up "the design has no pin" }
set max_count [expr {$pin_count + [llength [get_ports *]]}]
sta::redirect_string_begin
report_check_types -max_slew -max_count $max_count -digits 4
set text [sta::redirect_string_end]

set rows 0
set nets [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s*$} $line] || [regexp {^max slew} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack} $line]
      || [regexp {^-+$} $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
         -> name limit slew slack]} {
    give_up "unparsed line in the slew report: $line"
  }
  incr rows
  if {$slew <= $max_slew} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    if {[llength [get_ports -quiet $name]] == 1} {
      continue
    }
    give_up "slew row $name is neither one pin nor one port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    give_up "slew row $name has no net"
  }
  set net_name [get_full_name $net]
  if {![dict exists $nets $net_name] || $slew > [lindex [dict get $nets $net_name] 1]} {
    dict set nets $net_name [list $net $slew]
  }
}
if {$rows == 0} { give_up "the slew report listed no pin" }
if {$rows >= $max_count} { give_up "the slew report was cut off at $rows rows" }
puts "weak_drivers: $rows pin slews read, [dict size $nets] nets with a pin over $max_slew ns"

set weak 0
set skipped [dict create port 0 clock 0 delay 0]
dict for {net_name entry} $nets {
  lassign $entry net slew
  set db_net [sta::sta_to_db_net $net]
  if {[llength [$db_net getBTerms]] > 0} {
    dict incr skipped port
    continue
  }
  if {[$db_net getSigType] eq "CLOCK"} {
    dict incr skipped clock
    continue
  }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    give_up "net $net_name has [llength $drivers] drivers"
  }
  set cell [get_property [get_cells -of_objects $drivers] ref_name]
  if {[string match sg13g2_IOPad* $cell]} {
    dict incr skipped port
    continue
  }
  if {[string match sg13g2_dlygate* $cell]} {
    dict incr skipped delay
    continue
  }
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts [format "weak_drivers: %s (%s) %.3f ns over %.2f ns, %d loads" \
    [get_full_name $drivers] $cell $slew $max_slew $loads]
  incr weak
}
puts "weak_drivers: left out [dict get $skipped port] nets at a port or pad, [dict get $skipped clock]\
  clock nets, [dict get $skipped delay] nets of hold delay cells"
if {$weak > 0} {
  puts "weak_drivers: FAIL, $weak signal nets with a slew over $max_slew ns at the slow corner"
  exit 1
}
puts "weak_drivers: PASS, no signal net with a slew over $max_slew ns at the slow corner"
