# Chip ports on TopMetal1

# Move each signal port from the TopMetal2 of its bond pad to the TopMetal1 below it, since
# TopMetal2 carries the supply only. The bond pad has the same 70 um square on both layers.
set block [ord::get_db_block]
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set moved 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] != "TopMetal2" } {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $tm1 {*}$rect
      incr moved
    }
  }
}
puts "pad_ports: $moved port shapes moved to TopMetal1"
