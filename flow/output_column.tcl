# Output link registers in the east column

# Move each output register into the east column level with its pad, since the output budget
# leaves about 0.75 ns after derates and has no room for wire across the core. Detailed
# placement then legalizes them there. A fence region made global placement diverge (GPL-0304).
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_west [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set column_west [expr { max($column_west, [[$inst getBBox] xMax] + [[$inst getHalo] xMax]) }]
  }
}
set column_x [expr { ($column_west + [$core xMax]) / 2 }]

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
  set y [expr { min(max($pad_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation [expr { $column_x - [[$inst getMaster] getWidth] / 2 }] $y
  incr moved
}
puts "output_column: $moved output registers moved into the east column"
if { $moved < 19 } {
  error "output_column: expected at least 19 output registers in u_link_tx"
}
