# ============================================================================
# cts.mk : clock tree settings
# ============================================================================

# Timing repair after the tree runs in post_cts.tcl, once the SDC has been
# read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(HRD_FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(HRD_FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
