# ============================================================================
# cts.mk : clock tree settings
# ============================================================================

# Timing repair after the tree runs in post_cts.tcl, once the SDC has been
# read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HRD_FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(HRD_FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Hold repair after the tree keeps a wider margin than the 10 ps of the
# global route stage: from the clock tree stage to routing, release 1.3
# lost up to 15.3 ps of hold at FF on scan paths that started under 20 ps.
export HRD_CTS_HOLD_MARGIN    = 16

# Clock gates form the tree builder's macro tree. Clustering them in tens
# within 50 um, with levels balanced across the gates, kept the registers'
# arrivals within about 100 ps at the slow corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -macro_clustering_size 10 -macro_clustering_max_diameter 50
