# ============================================================================
# eco_route.tcl : detailed route and fill of the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(RESULTS_DIR)/7_eco_groute.odb
set block [ord::get_db_block]

# Every net keeps the guides of the flow's global route, and the touched
# nets have new ones. Wires kept across an ECO's placement changes did not
# route: untouched signal wires took the router's first pass to 1.1 to 1.2
# million violations (runs 008 and 012), and untouched clock wires ended it
# in DRT-0206 with clock pins left unconnected (run 012). Every wire is
# therefore removed and the whole block routed again from its guides.
proc destroy_wires {names} {
  global block
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  }
}
puts "[destroy_wires $routed] nets lose their wires before the route"

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/7_eco_maze.log -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# The router can stop on DRT-1231 at a pin of a net that was not touched,
# whose old wire blocks the access. Those nets lose their wires too, and the
# route runs again.
set attempt 1
while {[catch {detailed_route {*}$route_args} message]} {
  puts "detailed_route stopped: $message"
  if {$attempt >= 3 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set blocked {}
  foreach {match pin} [regexp -all -inline {(\S+/\S+)} $message] {
    set iterm [$block findITerm [string trim $pin {'"}]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocked [[$iterm getNet] getName]
    }
  }
  if {![llength $blocked]} {
    error $message
  }
  puts "[destroy_wires $blocked] more nets lose their wires: $blocked"
  incr attempt
}

# Antennas on the new wires
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log]} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}

if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
log_cmd check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
