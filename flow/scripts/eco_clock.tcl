# ============================================================================
# eco_clock.tcl : clock leaf nets with slow edges routed again, wider
# ============================================================================

# The nets that eco_clock_nets.tcl listed take a non-default rule of twice
# the width and twice the spacing on M2 to M7, and the detailed router
# routes the block again along the global routes, which stay in the
# database. A wire of twice the width has half the resistance,
# and the slow edges come from the resistance of long leaf wires on M2 and
# M3 (run 026: 88 of 92 um of one leaf net). Earlier attempts on the
# placement side (clock buffers at the far registers in runs 011 to 019)
# left 68.9 to 71.4 ps on 3 pins. No cell is moved or resized, and none is
# added but antenna diodes if the antenna check asks for them.

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(HRD_ECO_ODB)
set block [ord::get_db_block]

# Antenna repair may add diodes after the route, and they need free sites:
# the fill goes now and is placed again at the end, as in the ECO rounds.
log_cmd remove_fillers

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

# Every other wire goes too, and the whole block is routed again from its
# global routes. With the other wires kept, the router stopped 50 minutes
# in (run 027, second pass) on DRT-1231 at a pin of a net that was not
# touched, u_resid_store.entry_data_q[0][185]/D, whose old wire blocked its
# access; the flow's own detailed route from the same global routes never
# met it.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_clock: $destroyed other nets lose their wires"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/7_clock_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/7_clock_maze.log -droute_end_iter 64 -verbose 1]

detailed_route {*}$route_args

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

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
log_cmd check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
