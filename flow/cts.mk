# Clock tree settings

# The kit's fanout limit of 8 holds at every level, macro clock pins included. CTS_ARGS replaces the
# separate CTS variables, so each limit is repeated there as a flag.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -macro_clustering_size 8 \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none

# Repair after the constraints are read again with propagated clocks
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
