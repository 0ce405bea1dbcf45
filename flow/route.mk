# ============================================================================
# route.mk : global and detailed routing settings
# ============================================================================

# Signals stay on M2 to M7 (config.mk), and the clock tree takes M4 to M7.
export MIN_CLK_ROUTING_LAYER        = M4

export POST_GLOBAL_ROUTE_TCL        = $(HRD_FLOW_DIR)/scripts/post_global_route.tcl

# Timing is repaired after the tree at both corners and judged again on the
# global routes (post_global_route.tcl), where no second repair runs.
export SKIP_INCREMENTAL_REPAIR      = 1

# Antenna repair
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
