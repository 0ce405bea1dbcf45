# ============================================================================
# eco_clock.tcl : clock leaf nets with slow edges routed again, wider
# ============================================================================

# The nets that eco_clock_nets.tcl listed take a non-default rule of twice
# the width and twice the spacing on M2 to M7, lose their wires and are
# routed again by the detailed router along their global routes, which
# stay in the database. A wire of twice the width has half the resistance,
# and the slow edges come from the resistance of long leaf wires on M2 and
# M3 (run 026: 88 of 92 um of one leaf net). Earlier attempts on the
# placement side (clock buffers at the far registers in runs 011 to 019)
# left 68.9 to 71.4 ps on 3 pins. No cell is added, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(HRD_ECO_ODB)
set block [ord::get_db_block]

set input [open $::env(HRD_CLOCK_NETS) r]
set names {}
foreach line [split [read $input] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lappend names $line
}
close $input

create_ndr -name hrd_clock_leaf -width {M2:M7 *2} -spacing {M2:M7 *2}
set rule [$block findNonDefaultRule hrd_clock_leaf]
if {$rule eq "NULL"} {
  error "eco_clock: the rule hrd_clock_leaf was not made"
}

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_clock: net $name not in the database"
  }
  if {[$net getSigType] ne "CLOCK"} {
    error "eco_clock: net $name is no clock net"
  }
  if {[llength [$net getGuides]] == 0} {
    error "eco_clock: net $name has no global route"
  }
  $net setNonDefaultRule $rule
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_clock: $name takes hrd_clock_leaf and loses its wire"
}
puts "eco_clock: [llength $names] clock nets to route again"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/7_clock_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/7_clock_maze.log -droute_end_iter 64 -verbose 1]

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
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend blocked [$net getName]
    }
  }
  if {![llength $blocked]} {
    error $message
  }
  puts "eco_clock: these nets lose their wires too: $blocked"
  incr attempt
}

for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $::env(REPORTS_DIR)/7_clock_antennas.log]} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}

if {![design_is_routed]} {
  error "eco_clock: the route left unrouted nets"
}
foreach name $names {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco_clock: $name has no wire after the route"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
