# ============================================================================
# cts.mk : clock tree settings
# ============================================================================

# Timing repair after the tree runs in post_cts.tcl, once the SDC has been
# read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HRD_FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(HRD_FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Clock gates form the tree builder's macro tree. Clustering them in tens
# within 50 um, with levels balanced across the gates, kept the registers'
# arrivals within about 100 ps at the slow corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -macro_clustering_size 10 -macro_clustering_max_diameter 50
