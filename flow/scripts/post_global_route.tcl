# ============================================================================
# post_global_route.tcl : slack per corner and worst paths on global routes
# ============================================================================

estimate_parasitics -global_routing
source $::env(HRD_FLOW_DIR)/scripts/corner_slack.tcl
write_corner_slack $::env(REPORTS_DIR)/5_1_slack.rpt

# The worst setup paths at SS with their clock paths, for the run records
report_checks -path_delay max -scenes slow -format full_clock_expanded \
  -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/5_1_paths.rpt
