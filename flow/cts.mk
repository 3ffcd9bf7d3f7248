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

# Without a buffer list the tree builder infers one and, by its automatic selection, takes the
# strongest buffer for the root, the sink clusters and every branch: sg13g2_buf_16 throughout, about
# 46 mW of clock network at the typical corner. A leaf of at most 8 sinks within 60 um is met by
# sg13g2_buf_4 and a branch by sg13g2_buf_8, which halves the clock network's power (run c01, trial B).
export CLOCK_BUFFERS        = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CLOCK_ROOT_BUFFER    = sg13g2_buf_8
export CLOCK_LEAF_BUFFER    = sg13g2_buf_4
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -macro_clustering_size 8 \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none \
  -buf_list {$(CLOCK_BUFFERS)} -root_buf $(CLOCK_ROOT_BUFFER) -sink_clustering_buffer $(CLOCK_LEAF_BUFFER)

# Repair after the constraints are read again with propagated clocks
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
# Setup is repaired after the tree to this margin in ns. On run rtl2's placement the worst slack
# went from -0.05 ns after placement to -0.91 ns on the global routes with the fitted layer RC, and
# the repair there may only resize (flow/grt_repair.tcl), so the datapaths take the margin here.
# Only this stage reads it: the floorplan removes ABC's buffers instead of repairing, and placement
# has its own margin.
export SETUP_SLACK_MARGIN     = 0.3
