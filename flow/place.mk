# ============================================================================
# place.mk : placement and scan stitching settings
# ============================================================================

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(HRD_FLOW_DIR)/scripts/hold_registers.tcl
export POST_GLOBAL_PLACE_TCL  = $(HRD_FLOW_DIR)/scripts/post_global_place.tcl
export PRE_RESIZE_TCL         = $(HRD_FLOW_DIR)/scripts/release_registers.tcl
export POST_DETAIL_PLACE_TCL  = $(HRD_FLOW_DIR)/scripts/place_repair.tcl
