# ============================================================================
# eco_route.tcl : incremental detailed route of an ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

proc hrd_destroy_wires {block names} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# The router's error carries only its code, and the pin stands in the log,
# which the flow writes through tee as the session runs.
proc hrd_route_log_tail {} {
  foreach variable {LOG_DIR RUN_LOG_NAME_STEM} {
    if {![info exists ::env($variable)]} {
      error "eco_route: $variable is not set, the router's log cannot be read"
    }
  }
  set log [open [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log] r]
  set text [read $log]
  close $log
  return [string range $text [expr {max(0, [string length $text] - 200000)}] end]
}

# Violations in the router's report, and the signal nets that they name
# (database names, which keep their backslashes)
proc hrd_route_violation_count {report} {
  if {![file readable $report]} {
    error "eco_route: no router report $report"
  }
  set input [open $report r]
  set count [regexp -all {violation type:} [read $input]]
  close $input
  return $count
}

proc hrd_route_violation_nets {report} {
  set block [ord::get_db_block]
  set input [open $report r]
  set text [read $input]
  close $input
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco_route: net $name of the router's report not in the database"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Routes the nets in touched, which have lost their wires and hold new
# global routes, and keeps every other wire. Arguments: the touched nets,
# the file name stem of the router's reports, and 1 to keep the clock
# tree's non-default rules (for the test that shows why they go).
#
# The tree builder gives the clock nets non-default rules of wider
# spacing. Run 026's routed database, routed again with nothing changed,
# gave 1,721 metal-spacing violations on M1 and 1,731 on M2 in the first
# iteration, each between a clock wire and a supply rail or a cell's pin,
# and the second iteration repaired none. With the rules taken off it gave
# none, so they are taken off before the route. The kept clock wires keep
# their width and spacing.
proc hrd_eco_route {touched stem {keep_rules 0}} {
  set block [ord::get_db_block]
  if {!$keep_rules} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
      }
    }
    puts "eco_route: $cleared nets lose their non-default rule"
  }
  puts "eco_route: [hrd_destroy_wires $block $touched] of [llength $touched] touched nets lose their wires"

  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${stem}_maze.log -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

  # A pin without an access point (DRT-1231) on a net that was not touched
  # means its old wire blocks the access: that net loses its wire too.
  set attempt 1
  while {[catch {detailed_route {*}$route_args} message]} {
    puts "eco_route: detailed_route stopped: $message"
    if {$attempt >= 4 || ![regexp {DRT-1231} $message]} {
      error $message
    }
    set blocked {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [hrd_route_log_tail]] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend blocked [[$iterm getNet] getName]
      }
    }
    if {![llength $blocked]} {
      error "eco_route: DRT-1231 without a pin that can be read: $message"
    }
    puts "eco_route: [hrd_destroy_wires $block $blocked] more nets lose their wires: $blocked"
    incr attempt
  }

  # Violations that the router's iterations leave, between a touched net
  # and a kept wire, mean the kept wire blocks the new one: every signal
  # net that the router's report names loses its wire, and they are routed
  # again, up to three times. In run 039's clock stage the router stood at
  # 179 violations from its 4th iteration to its 64th (112 shorts, 27
  # spacing, 27 end-of-line keep-out), between touched nets and kept wires,
  # supply rails among them.
  for {set round 1} {$round <= 3} {incr round} {
    set named [hrd_route_violation_nets $::env(REPORTS_DIR)/${stem}_drc.rpt]
    if {![llength $named]} {
      break
    }
    puts "eco_route: round $round, [hrd_destroy_wires $block $named] of [llength $named] nets named by [hrd_route_violation_count $::env(REPORTS_DIR)/${stem}_drc.rpt] violations lose their wires"
    detailed_route {*}$route_args
  }
  set left [hrd_route_violation_count $::env(REPORTS_DIR)/${stem}_drc.rpt]
  if {$left} {
    error "eco_route: $left violations left after the route"
  }

  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]} {
      break
    }
    repair_antennas
    detailed_route {*}$route_args
  }

  if {![design_is_routed]} {
    error "eco_route: the route left unrouted nets"
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      error "eco_route: $name has no wire after the route"
    }
  }
}
