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
# tree's non-default rules (for the test that shows why they go). Returns
# 1 when the route is clean and 0 when the database must be written and
# routed again in a new session (the nets to route have lost their wires).
#
# The router is called once per session for the nets: a second call in
# one session, after the router had stopped on DRT-1231, left 179
# violations through all 64 iterations of each call, where a new session
# on the same database, with the same nets unrouted, routed them clean
# (630, 23, 6, 0 in run 039, section 7 of its record).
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

  set report $::env(REPORTS_DIR)/${stem}_drc.rpt
  file delete $report
  set route_args [list -output_drc $report \
    -output_maze $::env(RESULTS_DIR)/${stem}_maze.log -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  # A pin without an access point (DRT-1231) on a net that was not touched
  # means its old wire blocks the access: that net loses its wire too, and
  # the route goes to a new session.
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "eco_route: detailed_route stopped: $message"
    if {![regexp {DRT-1231} $message]} {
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
    return 0
  }

  # Violations that the router's iterations leave, between a routed net
  # and a kept wire, mean the kept wire blocks the new one: every signal
  # net that the router's report names loses its wire, and they are routed
  # in a new session. A violation on supply nets alone cannot be mended so
  # and stops the stage.
  set left [hrd_route_violation_count $report]
  if {$left} {
    set named [hrd_route_violation_nets $report]
    if {![llength $named]} {
      error "eco_route: $left violations left after the route, on no signal net"
    }
    puts "eco_route: [hrd_destroy_wires $block $named] of [llength $named] nets named by $left violations lose their wires"
    return 0
  }

  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]} {
      break
    }
    repair_antennas
    detailed_route {*}$route_args
  }
  set left [hrd_route_violation_count $report]
  if {$left} {
    set named [hrd_route_violation_nets $report]
    if {![llength $named]} {
      error "eco_route: $left violations left after the antenna repair, on no signal net"
    }
    puts "eco_route: [hrd_destroy_wires $block $named] of [llength $named] nets named by $left violations after the antenna repair lose their wires"
    return 0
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
  return 1
}

# One route session of an ECO stage. On a clean route the fill is placed
# and 6_1_fill.odb written; otherwise the database goes to
# <prefix>_<pass + 1>.odb for the next session (eco_route_session.tcl).
# <prefix>.state in the results folder says which: done or again.
# Arguments: the touched nets, the file name prefix of the route's
# reports and databases, and the number of this session.
proc hrd_eco_route_session {touched prefix pass} {
  set state [file join $::env(RESULTS_DIR) $prefix.state]
  file delete $state
  if {[hrd_eco_route $touched ${prefix}_$pass]} {
    log_cmd filler_placement $::env(FILL_CELLS)
    global_connect
    log_cmd check_placement -verbose
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    set result done
  } else {
    orfs_write_db [file join $::env(RESULTS_DIR) ${prefix}_[expr {$pass + 1}].odb]
    set result again
  }
  set output [open $state w]
  puts $output $result
  close $output
  puts "eco_route: session $pass of $prefix: $result"
}
