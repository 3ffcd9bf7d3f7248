# Output link registers in the east column

# Move each output register into the east column level with its pad, since the output budget
# leaves about 0.75 ns after derates and has no room for wire across the core. Each goes on a
# row of its own and is held FIRM, so that detailed placement moves the other cells around it.
# A fence region made global placement diverge (GPL-0304).
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_west [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set column_west [expr { max($column_west, [[$inst getBBox] xMax] + [[$inst getHalo] xMax]) }]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set column_x [expr { ($column_west + [$core xMax]) / 2 }]
set taken {}

set moved 0
foreach inst [$block getInsts] {
  # Synthesis may name these flops after the ports they drive (out_data) rather than the registers (out_data_q)
  if { ![regexp {u_link_tx[./](out_data|out_valid|out_last|out_clk)(_q)?(\\?\[|\$)} [$inst getName]] } {
    continue
  }

  # Find the output pad on the register's net
  set pad_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
  set net [[$inst findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if { [string match u_pad_out_* [[$iterm getInst] getName]] } {
      set box [[$iterm getInst] getBBox]
      set pad_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  set row [expr { (min(max($pad_y, [$core yMin]), [$core yMax] - $row_height) - [$core yMin]) / $row_height }]
  while { $row in $taken } {
    incr row
  }
  lappend taken $row
  set x [expr { [$core xMin] + ($column_x - [[$inst getMaster] getWidth] / 2 - [$core xMin]) / $site_width * $site_width }]
  set y [expr { [$core yMin] + $row * $row_height }]
  foreach candidate [$block getRows] {
    if { [[$candidate getBBox] yMin] == $y } {
      $inst setOrient [$candidate getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr moved
}
puts "output_column: $moved output registers moved into the east column"
if { $moved < 19 } {
  error "output_column: expected at least 19 output registers in u_link_tx"
}
