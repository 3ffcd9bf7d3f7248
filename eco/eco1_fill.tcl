# ECO 1: fill the rows of the routed database again and join the supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN_ODB) $::env(ECO_SDC)
set block [ord::get_db_block]

# The route took every fill cell out, so none may be left before the rows are filled again
set left 0
foreach inst [$block getInsts] {
  if { [string match "FILLER_*" [$inst getName]] } {
    incr left
  }
}
if { $left > 0 } {
  error "eco1_fill: $left fill cells are already placed"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr fillers
  }
}
puts "eco1_fill: $fillers fill cells placed"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT_ODB)
