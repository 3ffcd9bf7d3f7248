# Layout picture of release 1.2's final database with the cells of ECO 1 highlighted: every cell
# that release 1.1's final database lacks, fill cells aside
#
#   IMAGE_ODB=final.odb IMAGE_START_ODB=release.odb IMAGE_FILE=out.png IMAGE_WIDTH=600 \
#     openroad -gui -no_splash -exit eco/eco1_image.tcl

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(IMAGE_START_ODB)
set start_block [[$start_db getChip] getBlock]

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match "FILLER_*" $name] || [$start_block findInst $name] ne "NULL" } {
    continue
  }
  gui::highlight_inst $name 0
  incr added
}
if { $added == 0 } {
  error "eco1_image: no added cell found"
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "eco1_image: $::env(IMAGE_FILE) written, $added added cells highlighted"
