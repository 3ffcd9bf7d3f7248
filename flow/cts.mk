# Clock tree settings

# Trunk, H-tree, taps and clock gate copies are placed by flow/clock_trunk.tcl, which appends
# the nets below the taps to CTS_ARGS as -clk_nets, so that the tree builder builds only the
# local trees. Trunk buffers stand about CLOCK_TRUNK_STEP um apart.
export PRE_CTS_TCL          = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_HTREE_LEVELS   = 2
export CLOCK_TRUNK_STEP     = 500
export CLOCK_GATE_MIN_SINKS = 40

# Branches are padded to a common middle after the tree, the SRAMs' included
export CLOCK_SRAM_ADVANCE   = 0

# The kit's fanout limit of 8 holds at every level, macro clock pins included. CTS_ARGS replaces the
# separate CTS variables, so each limit is repeated there as a flag. A buffer every 300 um keeps the
# local trees two levels shallower than 100 um did.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 300
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -macro_clustering_size 8 \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none

# Repair after the constraints are read again with propagated clocks
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
# Setup is repaired after the tree to this margin in ns. On run rtl2's placement the worst slack
# went from -0.05 ns after placement to -0.91 ns on the global routes with the fitted layer RC, and
# the repair there may only resize (flow/grt_repair.tcl), so the datapaths take the margin here.
# Only this stage reads it: the floorplan removes ABC's buffers instead of repairing, and placement
# has its own margin.
export SETUP_SLACK_MARGIN     = 0.3
