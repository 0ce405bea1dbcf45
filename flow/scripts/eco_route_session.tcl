# ============================================================================
# eco_route_session.tcl : an ECO stage's route, continued in a new session
# ============================================================================

# Reads <HRD_ROUTE_PREFIX>_<HRD_ROUTE_PASS>.odb from the results folder,
# which the session before wrote with the nets still to route unrouted,
# and routes it (hrd_eco_route_session in eco_route.tcl). The stage's
# recipe starts sessions while <HRD_ROUTE_PREFIX>.state says again, up to
# ECO_ROUTE_SESSIONS in all.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach variable {HRD_ROUTE_PREFIX HRD_ROUTE_PASS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "eco_route_session: $variable is not set"
  }
}
set prefix $::env(HRD_ROUTE_PREFIX)
set pass $::env(HRD_ROUTE_PASS)
set database [file join $::env(RESULTS_DIR) ${prefix}_$pass.odb]
if {![file readable $database]} {
  error "eco_route_session: cannot read $database"
}
log_cmd read_db $database

source $::env(HRD_FLOW_DIR)/scripts/eco_route.tcl
hrd_eco_route_session {} $prefix $pass
