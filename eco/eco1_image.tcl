# Layout picture of release 1.2's final database with the cells of ECO 1 highlighted: every cell
# that release 1.1's final database lacks, fill cells aside
#
#   IMAGE_ODB=final.odb IMAGE_START_ODB=release.odb IMAGE_FILE=out.png IMAGE_WIDTH=600 \
#     openroad -no_splash -exit eco/eco1_image.tcl
#
# The drawing runs inside the GUI's event loop (gui::show with a script, as the flow's final report
# draws its pictures), since highlights and save_image need it.

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(IMAGE_START_ODB)
set start_block [[$start_db getChip] getBlock]

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match "FILLER_*" $name] || [$start_block findInst $name] ne "NULL" } {
    continue
  }
  lappend added $name
}
if { [llength $added] == 0 } {
  error "eco1_image: no added cell found"
}
set ::eco1_added $added
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  foreach name $::eco1_added {
    gui::highlight_inst $name 0
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
} false
if { ![file exists $::env(IMAGE_FILE)] } {
  error "eco1_image: $::env(IMAGE_FILE) was not written"
}
puts "eco1_image: $::env(IMAGE_FILE) written, [llength $added] added cells highlighted"
