# SRAM clock buffers

# Put the clock pins of each SRAM behind a buffer of its own, so that the tree builder treats
# them as the sinks of a branch, as it does a clock gate
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_net [$block findNet core_clk]
set count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK} && [$iterm getNet] == $clock_net } {
      lappend pins $iterm
    }
  }
  if { [llength $pins] == 0 } { continue }
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $master clkmem_$name]
  set net [odb::dbNet_create $block clkmem_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  foreach iterm $pins { $iterm connect $net }
  # Place it 20 um below the macro, under its clock pins
  set box [[lindex $pins 0] getBBox]
  set x [expr { [$box xMin] }]
  set y [expr { [[$inst getBBox] yMin] - 20000 }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
global_connect
puts "sram_buffers: $count SRAM clock buffers"
