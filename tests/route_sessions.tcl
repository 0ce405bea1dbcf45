# ============================================================================
# route_sessions.tcl : first session of the ECO route test
# ============================================================================

# Reads HRD_ECO_ODB, a routed block (the flow's gcd design), takes the
# fill out and the wires off 40 signal nets of three pins or more, routes
# them globally again, and hands them to hrd_eco_route_session with the
# router stopped after its first iteration (DETAILED_ROUTE_END_ITERATION
# 0). Violations must then stay, so that the route goes on in a new
# session; a first session that routes clean fails the test, which would
# then show nothing.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(HRD_ECO_ODB)
set block [ord::get_db_block]
log_cmd remove_fillers
source $::env(HRD_FLOW_DIR)/scripts/eco_route.tcl

set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 3} {
    lappend touched [$net getName]
    if {[llength $touched] == 40} {
      break
    }
  }
}
if {[llength $touched] < 40} {
  error "route_sessions: only [llength $touched] routed nets of three pins or more"
}

log_cmd global_route -start_incremental
puts "route_sessions: [hrd_destroy_wires $block $touched] nets lose their wires"
log_cmd global_route -end_incremental

set ::env(DETAILED_ROUTE_END_ITERATION) 0
hrd_eco_route_session $touched 7_test_route 1
set input [open [file join $::env(RESULTS_DIR) 7_test_route.state] r]
set state [string trim [read $input]]
close $input
if {$state ne "again"} {
  error "route_sessions: the first session ended '$state', not again"
}
puts "route_sessions: the first session hands [llength $touched] nets on with violations"
