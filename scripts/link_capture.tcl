# Link capture paths in the shift mode

set root [file normalize [file join [file dirname [info script]] ..]]
set odb $::env(LINK_ODB)
set spef $::env(LINK_SPEF)
set corner $::env(LINK_CORNER)
set sdc [expr {[info exists ::env(LINK_SDC)] ? $::env(LINK_SDC) : "$root/flow/sdc/shift.sdc"}]

proc give_up {message} {
  puts "link_capture: FAIL, $message"
  exit 1
}

# Read one corner alone
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set io_corner [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
  $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram_corner.lib]
foreach file [concat $libraries [list $odb $spef $sdc]] {
  if {![file readable $file]} { give_up "cannot read $file" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
puts "link_capture: $corner corner, $sdc"

# Time capture: scan_en low, test_mode high from the mode's own case analysis
set_case_analysis 0 [get_ports scan_en]

# Paths from the flops behind the link clock mux, which run on in_clk in the functional mode, to
# flops on the core clock
set block [ord::get_db_block]
set mux [$block findInst u_core.u_link_clk_mux.u_cell]
if {$mux eq "NULL"} { give_up "no link clock mux" }
set nets [list [[$mux findITerm X] getNet]]
set seen {}
set sources {}
set behind_mux {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $seen} {
          lappend seen [$output getNet]
          lappend nets [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match "u_core.u_link_rx.*" [$inst getName]]} {
      lappend sources [get_cells [$inst getName]]
      dict set behind_mux [$inst getName] 1
    }
  }
}
if {[llength $sources] == 0} { give_up "no link_rx flop behind the link clock mux" }
puts "link_capture: [llength $sources] link_rx flops behind the link clock mux"
set failed 0
foreach check {max min} {
  set paths [find_timing_paths -path_delay $check -from $sources -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  set worst ""
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set endpoint_cell [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    if {[dict exists $behind_mux $endpoint_cell]} { continue }
    set slack [get_property $path slack]
    if {$slack eq "INF"} { continue }
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_endpoint $endpoint
    }
  }
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  if {$count == 0} {
    puts "link_capture: FAIL, no timed $name path from link_rx into the core"
    set failed 1
    continue
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
  if {$worst < 0} { set failed 1 }
  puts [format "link_capture: %s %s %.3f ns over %d endpoints, worst at %s" \
    $verdict $name $worst $count $worst_endpoint]
}
exit $failed
