# Routing and finishing settings

# Global route
# Skip repair at global route. With it (586 buffers, 571 resized cells) the detailed router of run
# f10 kept 105 faults over the east macro stack after 20 iterations, where run f09 without it routed
# clean.
export SKIP_INCREMENTAL_REPAIR      = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Instead, repair slew and capacitance on the global routes, to these margins in percent, then
# setup and hold, to margins in ns, before detailed routing
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/grt_repair.tcl
export GRT_CAP_MARGIN               = 20
export GRT_SLEW_MARGIN              = 10
# The global routes read about 0.4 ns worse than sign-off's extraction at the slow corner (-2.10 ns
# against -1.70 ns on run f12's database), so a setup margin of 0.3 ns aims at no miss after routing
export GRT_SETUP_MARGIN             = 0.3
# Hold in scan capture (test_mode 1, scan_en 0), which the flow's constraints leave free, read
# 0.032 ns worse than with scan_en free on run f14's database (scripts/link_capture.tcl)
export GRT_HOLD_MARGIN              = 0.12

# Detailed route
# The router's antenna rounds are left to the ECO stage, which routes every signal net again and
# repairs antennas after its own route. Here they only cost time, and in run f23 the route after the
# first round of diodes kept 44 faults on TopMetal1 through two iterations of 25 minutes each.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells
# Decap cells break the Metal1 spacing rule M1.b next to some cells, so rows are filled with plain fill cells only
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final
# Metal fill is added to the GDS inside the seal ring, not to the database
export USE_FILL = 0
# Static drop is judged at sign-off from the supply pads, so the flow's own analysis is skipped
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
