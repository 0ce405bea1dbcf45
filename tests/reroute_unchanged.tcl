# ============================================================================
# reroute_unchanged.tcl : routed database routed again with nothing changed
# ============================================================================

# Reads HRD_ODB, takes the fill out and routes it with the ECO stages'
# incremental route, with no net touched, for HRD_ITERATIONS router
# iterations. Passes when the router's report holds no violation. With
# HRD_KEEP_RULES=1 the clock nets keep their non-default rules, as before
# the route took them off, and the test must fail.

proc finish {verdict reason} {
  puts "reroute_unchanged: $verdict ($reason)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach variable {HRD_ODB HRD_OUT FLOW_HOME HRD_ITERATIONS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    finish FAIL "$variable is not set"
  }
}
if {![file readable $::env(HRD_ODB)]} {
  finish FAIL "cannot read $::env(HRD_ODB)"
}
set keep_rules [expr {[info exists ::env(HRD_KEEP_RULES)] && $::env(HRD_KEEP_RULES) eq "1"}]

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

file mkdir $::env(HRD_OUT)
set ::env(REPORTS_DIR) [file normalize $::env(HRD_OUT)]
set ::env(RESULTS_DIR) [file normalize $::env(HRD_OUT)]
set ::env(DETAILED_ROUTE_END_ITERATION) $::env(HRD_ITERATIONS)
source $::env(FLOW_HOME)/scripts/util.tcl
source [file join [file dirname [info script]] .. flow scripts eco_route.tcl]

read_db $::env(HRD_ODB)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  finish FAIL "$::env(HRD_ODB) holds no routed net"
}
remove_fillers

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/reroute_drc.rpt
file delete $report
if {[catch {hrd_eco_route {} reroute $keep_rules} message]} {
  finish FAIL "the route stopped: $message"
}
if {![file exists $report]} {
  finish FAIL "the router wrote no report"
}

set handle [open $report r]
set text [read $handle]
close $handle
set kinds [dict create]
foreach {match kind layer} [regexp -all -inline {violation type: ([^\n]+)\n[^\n]*\n[^\n]* on Layer (\S+)} $text] {
  dict incr kinds "$kind on $layer"
}
set count [regexp -all {violation type:} $text]
if {$count != [tcl::mathop::+ 0 {*}[dict values $kinds]]} {
  finish FAIL "$count violations in the report, [tcl::mathop::+ 0 {*}[dict values $kinds]] of them read"
}
if {$count > 0} {
  finish FAIL "$count violations: [join [lmap {kind number} $kinds {list $number $kind}] {, }]"
}
finish PASS "no violation after $::env(HRD_ITERATIONS) iterations, clock rules [expr {$keep_rules ? {kept} : {taken off}}]"
