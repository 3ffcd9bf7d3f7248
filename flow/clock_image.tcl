# Clock trunk drawing data

# Write the core, the SRAMs and the trunk's cells and wires of CLOCK_ODB to CLOCK_IMAGE_DATA,
# one shape a line in um, for flow/clock_image.py
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_IMAGE_DATA) w]
set microns [expr { double([$block getDbUnitsPerMicron]) }]

proc um { value } {
  global microns
  return [format %.1f [expr { $value / $microns }]]
}

proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [um $x] [um $y]]
}

# Write the core and the SRAMs
set core [$block getCoreArea]
puts $out "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
}

# Classify the cells that the trunk scripts placed
proc kind_of { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {pattern kind} {clk_trunk_* trunk clk_h* htree clk_node_* node clk_tap_* tap clk_sram_* sram clk_pad_* padding} {
    if { [string match $pattern $name] } {
      return $kind
    }
  }
  if { [string match *lgcp* $master] } {
    return gate
  }
  return ""
}

# Write the cells and the wires from each trunk cell to its loads
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set drivers [list $pad_pin]
foreach inst [$block getInsts] {
  set kind [kind_of $inst]
  if { $kind eq "" } {
    continue
  }
  set box [$inst getBBox]
  puts $out "cell $kind [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]"
  if { $kind in {trunk htree node} } {
    lappend drivers [$inst findITerm X]
  }
}
set count 0
foreach driver $drivers {
  lassign [pin_point $driver] x0 y0
  foreach iterm [[$driver getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [pin_point $iterm] x1 y1
    puts $out "wire $x0 $y0 $x1 $y1"
    incr count
  }
}
close $out
puts "clock_image: [llength $drivers] trunk nets, $count wires in $::env(CLOCK_IMAGE_DATA)"
