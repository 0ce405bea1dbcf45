# ============================================================================
# final.mk : final report and GDS settings
# ============================================================================

export PRE_FINAL_REPORT_TCL  = $(HRD_FLOW_DIR)/scripts/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(HRD_FLOW_DIR)/scripts/final_corners.tcl
