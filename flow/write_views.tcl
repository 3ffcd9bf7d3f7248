# Hand-off views at one corner

# Load one corner's views alone, so that the timing model carries that corner's delays only
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the flow's SDC without its driving cells. write_timing_model folds a port's driving cell into
# every arc from that port (the clock's too), so a parent design that puts its own driver on the
# model's ports would count the board's driver twice. The mode SDCs of the views keep the driving
# cells, for timing the netlist and for timing the model under a parent.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set model_sdc $::env(OBJECTS_DIR)/views_model_$corner.sdc
set target [open $model_sdc w]
puts $target [join $kept "\n"]
close $target
puts "views: [expr { [llength $lines] - [llength $kept] }] set_driving_cell lines left out of the model's SDC"
read_sdc $model_sdc

# Write the extraction of this corner
# The flow extracts once at nominal. The corner scales every capacitance through the *C_UNIT line, by
# 1.12 at slow and 0.88 at fast, the spread at which sign-off times the corners. Resistance is not scaled.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set source [open $::env(RESULTS_DIR)/6_final.spef]
set target [open $views/kakamega_ifp_$corner.spef w]
set scaled 0
while {!$scaled && [gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
    set line "*C_UNIT $scale PF"
    set scaled 1
  } elseif {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
    break
  }
  puts $target $line
}
if {!$scaled} {
  error "views: no *C_UNIT 1 PF line in the header of 6_final.spef"
}
fcopy $source $target
close $source
close $target
puts "views: kakamega_ifp_$corner.spef written, capacitance times $scale"
read_spef $views/kakamega_ifp_$corner.spef

# Write the timing model of this corner
# The generated clock on the out_clk port is removed first. With it the model times out_clk against
# itself and has no arc from clk, so a parent design cannot derive out_clk and misses the output link.
delete_generated_clock [get_clocks out_clk]
write_timing_model -library_name kakamega_ifp_$corner $views/kakamega_ifp_$corner.lib
puts "views: kakamega_ifp_$corner.lib written"

# Write the abstract and the netlist once
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/kakamega_ifp.lef
  puts "views: kakamega_ifp.lef written"

  # Write the netlist with the antenna diodes
  # The flow's netlist leaves the diodes out, and the SPEF then names instances that it lacks. Cells
  # without logic or signal pins (fill, taps, pad fillers, corners, bond pads) are still left out.
  set no_logic {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      if { $type == "CORE_ANTENNACELL" } {
        continue
      }
      set signal 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          set signal 1
        }
      }
      set liberty [get_lib_cells -quiet */[$master getName]]
      if { [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_FEEDTHROUGH|COVER|RING|PAD_SPACER|ENDCAP)} $type]
           || (!$signal && $liberty == {}) } {
        lappend no_logic [$master getName]
      }
    }
  }
  write_verilog -remove_cells $no_logic $views/kakamega_ifp.v
  puts "views: kakamega_ifp.v written, [llength $no_logic] cell types left out"
}
