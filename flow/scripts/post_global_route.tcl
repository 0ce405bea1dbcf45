# ============================================================================
# post_global_route.tcl : slack per corner on global routes
# ============================================================================

estimate_parasitics -global_routing
source $::env(HRD_FLOW_DIR)/scripts/corner_slack.tcl
write_corner_slack $::env(REPORTS_DIR)/5_1_slack.rpt
