# ============================================================================
# route.mk : global and detailed routing settings
# ============================================================================

# Signals stay on M2 to M7 (config.mk), and the clock tree takes M4 to M7.
export MIN_CLK_ROUTING_LAYER        = M4

export PRE_GLOBAL_ROUTE_TCL         = $(HRD_FLOW_DIR)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(HRD_FLOW_DIR)/scripts/post_global_route.tcl

# Share of failing endpoints for the repair on the global routes
# (pre_global_route.tcl); the clock tree stage's repair keeps all.
export HRD_GRT_TNS_END_PERCENT      = 20

# The flow's repair on the global routes stays on. Without it the enables
# of cloned clock gates kept long wires with 550 ps slew, and setup at SS
# read -369 ps there against -86 ps after the tree.
export SKIP_INCREMENTAL_REPAIR      = 0

# Antenna repair
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Port registers beyond this many ps of their clock's mean arrival at SS or
# FF, on placement estimates, move before global routing (port_skew.tcl;
# the sign-off limit is 50 ps), to a leaf net within the reach in um.
export HRD_PORT_SKEW_GUARD          = 30
export HRD_PORT_SKEW_REACH          = 30
