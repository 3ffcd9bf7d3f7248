# Rows around the macros

# Cut the rows under each macro and its halo. The kit has no tap or end cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Block placement over each macro and its halo
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set halo_x_dbu [ord::microns_to_dbu $halo_x]
  set halo_y_dbu [ord::microns_to_dbu $halo_y]
  set blockage [odb::dbBlockage_create $block \
    [expr { [$box xMin] - $halo_x_dbu }] [expr { [$box yMin] - $halo_y_dbu }] \
    [expr { [$box xMax] + $halo_x_dbu }] [expr { [$box yMax] + $halo_y_dbu }]]
  puts "tapcell: keep-out around [$inst getName]"
}

