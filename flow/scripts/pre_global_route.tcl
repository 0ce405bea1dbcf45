# ============================================================================
# pre_global_route.tcl : repair share, port registers near the mean arrival
# ============================================================================

# The flow's repair on the global routes works on the worst
# HRD_GRT_TNS_END_PERCENT percent of the endpoints that fail setup, where
# the flow's default is all of them. In run 035 it worked on 649 endpoints
# for 2 h 19 min and left setup at SS -66.4 ps, on paths that its own hold
# repair had lengthened; in run 031 the whole stage took 20 min. The clock
# stage and the threshold-voltage ECO work on the routed block afterwards.
set ::env(TNS_END_PERCENT) $::env(HRD_GRT_TNS_END_PERCENT)
puts "pre_global_route: repair on the worst $::env(TNS_END_PERCENT)% of failing endpoints"

# Port registers near their clock's mean arrival (port_skew.tcl), on
# placement estimates, before any wire is routed. The guard leaves room for
# the routed wires: run 038's port skew at SS rose from 53.4 ps on
# placement estimates after the tree to 64.2 ps at sign-off.
source $::env(HRD_FLOW_DIR)/scripts/port_registers.tcl
source $::env(HRD_FLOW_DIR)/scripts/balance_clock_leaves.tcl
source $::env(HRD_FLOW_DIR)/scripts/port_skew.tcl
if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
lassign [hrd_balance_port_registers $::env(HRD_PORT_SKEW_GUARD) {estimate_parasitics -placement} \
  $::env(HRD_PORT_SKEW_REACH) {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} \
  $::env(REPORTS_DIR)/5_port_skew.rpt] moved buffered left touched added
if {[llength $added]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
}
