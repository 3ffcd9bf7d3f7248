# Kakamega-IFP power grid

# Connect supply pins
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VDD} -pin_pattern {^vdd$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
add_global_connection -net {VSS} -pin_pattern {^vss$}
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Find the macros, the supply pads and the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set power_pads 0
set ground_pads 0
set macro_boxes {}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getName] {
    sg13g2_IOPadVdd { incr power_pads }
    sg13g2_IOPadVss { incr ground_pads }
    RM_IHPSG13_* {
      lappend macro_boxes [$inst getBBox]
      lappend macro_masters [$master getName]
    }
  }
}
puts "pdn: $power_pads VDD pads, $ground_pads VSS pads, [llength $macro_boxes] macros"
if { $power_pads != 5 || $ground_pads != 5 } {
  error "pdn: expected five VDD and five VSS pads"
}

# Measure the west column, the middle channel and the east column from the macros
set center [expr { ([$core xMin] + [$core xMax]) / 2 }]
set west_edge [$core xMax]
set west_inner [$core xMin]
set east_inner [$core xMax]
set east_edge [$core xMin]
foreach box $macro_boxes {
  set west_edge [expr { min($west_edge, [$box xMin]) }]
  set east_edge [expr { max($east_edge, [$box xMax]) }]
  if { [$box xMax] <= $center } {
    set west_inner [expr { max($west_inner, [$box xMax]) }]
  } else {
    set east_inner [expr { min($east_inner, [$box xMin]) }]
  }
}
set west_column [expr { ([$core xMin] + $west_edge) / 2.0 }]
set channel [expr { ($west_inner + $east_inner) / 2.0 }]
set east_column [expr { ($east_edge + [$core xMax]) / 2.0 }]

# Space the TopMetal1 pairs about 75 um apart, so that one pair runs down the middle of each
# side column and of the middle channel. Rows there lie between macros and have no other feed.
# In the channel, one pair of 2.2 um straps costs 4 of its 17 TopMetal1 tracks between the
# halos and leaves Metal2 and Metal4 whole, which carry the 96-bit twiddle and interferogram
# bus and the clock trunk. A second pair there would cost 4 more tracks for no gain in drop,
# since the TopMetal2 straps feed each pair every 75 um along it.
set strap_width 2.2
set strap_spacing 4.0
set pair_width [expr { 2 * $strap_width + $strap_spacing }]
set span [expr { ($channel - $west_column) / [ord::microns_to_dbu 1.0] }]
set pairs [expr { round($span / 75.6) }]
set pitch [expr { round($span / $pairs * 200.0) / 200.0 }]
set offset [expr { ($west_column - [$core xMin]) / [ord::microns_to_dbu 1.0] - $pair_width / 2 }]
set east_miss [expr { abs(($east_column - $channel) / [ord::microns_to_dbu 1.0] - $pairs * $pitch) }]
puts [format "pdn: TopMetal1 pitch %.3f um, offset %.3f um, east column miss %.3f um" $pitch $offset $east_miss]
if { $east_miss > 2.0 } {
  error "pdn: the east column is off the TopMetal1 pitch"
}

# Core grid
define_pdn_grid -name {core} -voltage_domains {CORE}
# Run the ring just inside the pads, so that every supply pad faces it (pad_straps.tcl joins them).
# The VDD and VSS rings on TopMetal2 are 10 um wide and run in parallel for the whole side, so they
# keep the kit's 5.0 um space beside a line wider than 5.0 um over a run of more than 50 um (TM2.bR,
# a recommended rule) with a margin; TopMetal1 has no such rule, and its ring takes the same space so
# that the two layers' rings meet at the corners.
set wide_space 5.5
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings $wide_space \
  -pad_offsets {12.0}
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins
add_pdn_stripe -grid {core} -layer {TopMetal1} -width $strap_width -spacing $strap_spacing \
  -pitch $pitch -offset $offset -extend_to_core_ring
# TopMetal2 carries power only, so its straps are wide: they bring the west and east pads' current
# to the middle of the core, where the drop is largest, and cost no signal track. The VDD and VSS
# straps of a pair keep TM2.bR's 5.0 um space like the ring.
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {10.0} -spacing $wide_space \
  -pitch {75.6} -offset {20.0} -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the upright Metal4 supply pins. VDD! covers only the lowest
# 39 um of each macro, so the 20 um pitch puts at least one VDD strap across it.
define_pdn_grid -name {sram} -macro -cells [lsort -unique $macro_masters] -voltage_domains {CORE} \
  -halo {2.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {20.0} -offset {5.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
